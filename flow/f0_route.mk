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
