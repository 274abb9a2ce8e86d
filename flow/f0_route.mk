# F0's clock tree, routing and final report: D0's clock steps, which hang
# each memory's gate ahead of its launching registers, on F0's floorplan
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))f0_config.mk

# F0's constraints, with the 256x256 in the memories' derate list
export NBU_SDC = $(NBU_F0)/constraints/flow.sdc

export PRE_CTS_TCL = $(NBU_FLOW_DIR)/d0_clock_tree.tcl
export POST_CTS_TCL = $(NBU_FLOW_DIR)/d0_post_cts.tcl
export NBU_MACRO_CLOCK_REACH = 80
export NBU_MACRO_CLOCK_LEAD = 15
export NBU_MACRO_CLOCK_WINDOW = 5

# clk_ctl: F0 drops into E0's slot, whose clk_ctl the top balanced on E0's
# mean (201.6 ps at SS, 16 ps under its clk). Balanced to within 10 ps of
# F0's own clk, whose tree on the clean build's placement came out 15 ps
# later than E0's, clk_ctl read 31.3 ps over E0's mean on the routed F0 of
# the first release run; a balance to within 20 ps keeps both clocks within
# 30 ps of E0's and the two within 20 ps of each other on their crossings.
export NBU_CLOCK_BALANCE = 20

# hold repair margin, in ps (A0 takes 20, flow/route.mk)
export HOLD_SLACK_MARGIN = 10
