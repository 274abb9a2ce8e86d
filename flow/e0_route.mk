# Area derivative E0 from the clock tree on: A0's settings with D0's clock
# steps, which keep every memory behind its clock gate, on E0's floorplan
include $(dir $(DESIGN_CONFIG))route.mk
include $(dir $(DESIGN_CONFIG))e0_config.mk

export PRE_CTS_TCL = $(NBU_FLOW_DIR)/d0_clock_tree.tcl
# D0's steps after the tree, with the buffers at the signal ports held
# through their repair (flow/e0_post_cts.tcl)
export POST_CTS_TCL = $(NBU_FLOW_DIR)/e0_post_cts.tcl

# D0's reach, lead and window for each memory's gate and buffer
export NBU_MACRO_CLOCK_REACH = 80
export NBU_MACRO_CLOCK_LEAD = 15
export NBU_MACRO_CLOCK_WINDOW = 5

# hold repair margin, in ps. On E0's paths from a scan input through its port
# buffer to the head of its chain beside the pin, the router's timer reads
# about 17 ps more hold at FF than sign-off's (scan_in[11] in the layout of
# commit 692145b: +16.1 ps against -1.3 ps, with A0's 20 ps margin), so E0
# repairs hold to 30 ps.
export HOLD_SLACK_MARGIN = 30
