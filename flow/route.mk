# Settings of the stages from the clock tree on. The placed stages read
# config.mk alone, so a change here leaves them as they are.
include $(dir $(DESIGN_CONFIG))config.mk

# corners
# Repair and reports see the slow and the fast corner. The memories have a
# typical view only, which serves both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the flow's constraints, sourced again once the tree is built
export NBU_SDC = $(NBU_ROOT)/constraints/flow.sdc

# clock tree
export PRE_CTS_TCL = $(NBU_FLOW_DIR)/clock_tree.tcl
# SLVT buffers keep the insertion delay of clk within its limit; the tree has
# no inverters, so that any of its nets is clk itself.
NBU_CLOCK_BUFFERS = $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -buf_list {$(NBU_CLOCK_BUFFERS)} -root_buf BUFx24_ASAP7_75t_SL \
	-max_skew 50 -max_slew 70 -no_inverters -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(NBU_FLOW_DIR)/post_cts.tcl

# clk_ctl is delayed at its root by a chain of these until its mean latency
# is within NBU_CLOCK_BALANCE ps of that of clk
export NBU_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export NBU_CLOCK_BALANCE = 10

# memory clock pins: the buffer that drives each, how much earlier than its
# launching registers it is clocked at least and, before delay buffers take
# the rest back, at most over that (ps), and how far from the pin the tree
# nets that may drive it lie (um)
export NBU_MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
export NBU_MACRO_CLOCK_LEAD = 10
export NBU_MACRO_CLOCK_WINDOW = 10
export NBU_MACRO_CLOCK_REACH = 40

# repair margins, in ps. In A0's layout after the port rules of the row
# ingress, detailed routing took about 10 ps of hold from the path of
# scan_in[4] to the head of its chain, which lies beside the pin (0.6 ps left
# at FF on the router's timer, -1.1 ps on sign-off's), so A0 repairs hold to
# 20 ps, and so does D0; E0 sets its own 30 ps, and C0 and F0 10 ps, after
# this file.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0

# routing
export POST_GLOBAL_ROUTE_TCL = $(NBU_FLOW_DIR)/post_grt.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# final report
export PRE_FINAL_REPORT_TCL = $(NBU_FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(NBU_FLOW_DIR)/post_final.tcl
