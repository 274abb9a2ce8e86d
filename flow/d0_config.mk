# Low-power stepping D0 through placement: A0's settings and constraints with
# D0's netlist. The die, the macro places and the pins stay A0's, so that D0
# drops into the same slot.
include $(dir $(DESIGN_CONFIG))config.mk

# the Makefile gives the D0 folder
NBU_D0 ?= $(NBU_ROOT)/build/d0
export SYNTH_NETLIST_FILES = $(NBU_D0)/synth/nbu.v
export NBU_RESET_KNOWN = $(NBU_D0)/synth/reset_known.txt

# pins where A0's pin placement put them
export PRE_IO_PLACEMENT_TCL = $(NBU_FLOW_DIR)/c0_pins.tcl
export NBU_PIN_DEF = $(NBU_ROOT)/build/flow/3_2_place_iop.def
