# Speed grade C0 through placement: A0's settings with C0's netlist and
# constraints. The die, the macro places and the pins stay A0's, so that C0
# drops into the same slot.
include $(dir $(DESIGN_CONFIG))config.mk

# the Makefile gives the C0 folder
NBU_C0 ?= $(NBU_ROOT)/build/c0
export SYNTH_NETLIST_FILES = $(NBU_C0)/synth/nbu.v
export NBU_RESET_KNOWN = $(NBU_C0)/synth/reset_known.txt
export SDC_FILE = $(NBU_C0)/constraints/flow.sdc

# pins where A0's pin placement put them
export PRE_IO_PLACEMENT_TCL = $(NBU_FLOW_DIR)/c0_pins.tcl
export NBU_PIN_DEF = $(NBU_ROOT)/build/flow/3_2_place_iop.def
