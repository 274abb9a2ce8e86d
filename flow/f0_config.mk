# Memory derivative F0 through placement: F0's netlist, with the accumulator
# on four 256x256, in E0's die with E0's pins and north-west columns, the
# accumulators as two facing pairs over 24 um channels and the history pair
# under their back. The sizing and the region table are in the
# specification, section "Memory derivative F0".
include $(dir $(DESIGN_CONFIG))config.mk

# F0's netlist, constraints and memories; the Makefile gives the folder
NBU_F0 ?= $(NBU_ROOT)/build/f0
export SYNTH_NETLIST_FILES = $(NBU_F0)/synth/nbu.v
export NBU_RESET_KNOWN = $(NBU_F0)/synth/reset_known.txt
export SDC_FILE = $(NBU_F0)/constraints/flow.sdc
NBU_MACROS = fakeram_256x64 fakeram7_256x256 fakeram7_256x32

# E0's outline: die 283.338 x 140.40 um = 39,781 um2, core 279.018 x
# 136.08 um
export DIE_AREA = 0 0 283.338 140.40
export CORE_AREA = 2.16 2.16 281.178 138.24

# macros: E0's north-west columns; the accumulators as two facing pairs over
# channels of 24 um, each mouth facing 1,046 pins as E0's 12 um faced 534;
# the history pair under their back; every channel row kept for the pins
export MACRO_PLACEMENT_TCL = $(NBU_FLOW_DIR)/f0_macros.tcl
export NBU_ACC_CHANNEL = 24.0
# the back of the two pairs: their M4 obstructions are wide metal, which
# needs 72 nm from other metal; E0's 48 nm, snapped to the sites, left 68 nm
# between banks 1 and 2 in run f0-1 (one spacing violation on M4)
export NBU_ACC_BACK_GAP = 0.072
export NBU_CHANNEL_OPEN = 0.0

# pins: E0's, placed by E0's script from A0's, on the same die
export PRE_IO_PLACEMENT_TCL = $(NBU_FLOW_DIR)/e0_pins.tcl
export NBU_PIN_DEF = $(NBU_ROOT)/build/flow/3_2_place_iop.def

# global placement: set from the region table
export PLACE_DENSITY = 0.70

# spares: E0's grid of 30 um
export NBU_SPARE_PITCH = 30
