# Area derivative E0 through placement: D0's netlist in a smaller outline,
# with A0's north macro row, channels and orientations, the history pair out
# of the band's middle, and A0's pins scaled to the new edges. The sizing is
# in the specification, section "Area derivative E0".
include $(dir $(DESIGN_CONFIG))config.mk

# E0's RTL is D0's, so its netlist is D0's synthesis; the Makefile gives the
# folders
NBU_D0 ?= $(NBU_ROOT)/build/d0
NBU_E0 ?= $(NBU_ROOT)/build/e0
export SYNTH_NETLIST_FILES = $(NBU_D0)/synth/nbu.v
export NBU_RESET_KNOWN = $(NBU_D0)/synth/reset_known.txt

# outline: D0's cells, spares, taps and macros take 25,900 um2 at the first
# placement, so a core of 279.018 x 136.08 um (5,167 sites by 504 rows,
# 2.05:1) puts it at 68.2%. The height keeps the macro pins on A0's M4
# tracks, and A0's margin of 2.16 um gives a die of 283.338 x 140.40 um =
# 39,781 um2.
export DIE_AREA = 0 0 283.338 140.40
export CORE_AREA = 2.16 2.16 281.178 138.24

# macros: A0's row, with the history pair under the back between
# accumulator pairs 2 and 3, and every channel row kept for the macro pins
export MACRO_PLACEMENT_TCL = $(NBU_FLOW_DIR)/e0_macros.tcl
export NBU_HISTORY_BACK = 3
export NBU_CHANNEL_OPEN = 0.0

# pins: A0's edges and order, scaled to E0's edges
export PRE_IO_PLACEMENT_TCL = $(NBU_FLOW_DIR)/e0_pins.tcl
export NBU_PIN_DEF = $(NBU_ROOT)/build/flow/3_2_place_iop.def

# global placement: the band under the macro row holds about 12,850 um2 of
# rows for 8,333 um2 of cells (0.65 on average), so E0 spreads cells to 0.70
# and not to A0's 0.60, which would push them into the channel mouths
export PLACE_DENSITY = 0.70

# spares: on A0's grid of 35 um the history pair holds one cluster in its
# channel, and cells beside the pair's south-west corner lie 25.1 um from the
# nearest; a grid of 30 um keeps every cell within 25 um
export NBU_SPARE_PITCH = 30
