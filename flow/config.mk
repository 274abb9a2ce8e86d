export DESIGN_NAME = nbu
export DESIGN_NICKNAME = nbu
export PLATFORM = asap7

NBU_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
export NBU_FLOW_DIR = $(NBU_ROOT)/flow

# synthesis result and the flow's own constraints
export SYNTH_NETLIST_FILES = $(NBU_ROOT)/build/synth/nbu.v
export NBU_RESET_KNOWN = $(NBU_ROOT)/build/synth/reset_known.txt
export SDC_FILE = $(NBU_ROOT)/constraints/flow.sdc

# libraries: slow corner, three threshold flavours, RVT first
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
NBU_MACROS = fakeram_256x64 fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(NBU_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(NBU_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# DFFHQx4 has no scan twin, and scan flops and clock gates come only from
# the netlist and the scan swap. The platform assigns this list after it
# reads this file, so the override holds it.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*
export DONT_USE_CELLS

# floorplan
# Synthesis gives 6,862 um2 of standard cells, 7,592 um2 once every flop is
# its scan twin. With about 5% of growth in placement, 224 um2 of spares and
# 45 um2 of taps the cells take about 8,270 um2, and the 18 macros
# 17,556 um2, so 54% utilization needs a core of 47,800 um2: 276.588 x
# 172.8 um at 1.6:1, 5,122 sites by 640 rows. The die adds a margin of
# 2.16 um, a whole number of sites, rows and M4 tracks.
export DIE_AREA = 0 0 280.908 177.12
export CORE_AREA = 2.16 2.16 278.748 174.96
export POST_FLOORPLAN_TCL = $(NBU_FLOW_DIR)/scan_swap.tcl

# macros: halo around each, channel between the pin edges of a facing pair
export MACRO_PLACEMENT_TCL = $(NBU_FLOW_DIR)/macros.tcl
export NBU_MACRO_HALO = 2.0
export NBU_MACRO_CHANNEL = 12.0
export NBU_HISTORY_CHANNEL = 6.0
# The macros' widths are no whole number of sites, so backs that meet on the
# site grid stand 20 nm apart, under the M4 spacing of their obstructions.
# Neighbouring pairs keep at least one M4 pitch between their backs.
export NBU_MACRO_GAP = 0.048

# taps
export TAPCELL_TCL = $(NBU_FLOW_DIR)/tapcell.tcl
export NBU_TAP_DISTANCE = 25

# power grid and spares
# A grid of 35 um keeps every point within 24.7 um of a cluster. Spares take
# 2.5% of the expected routed cell area, which is the scan netlist's grown by
# 18% for placement, the clock tree and the hold cells of the macro inputs.
export PDN_TCL = $(NBU_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(NBU_FLOW_DIR)/spares.tcl
export NBU_SPARE_PITCH = 35
export NBU_SPARE_SHARE = 0.025
export NBU_SPARE_GROWTH = 1.18

# span of the south edge, as shares of the die's width, that holds the
# control interface's pins, and beside them the clk_ctl spare flops
export NBU_CONTROL_SPAN = 0.50 0.90

# routing layers, set at the floorplan and used by every later stage
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# scan chains, stitched by location after the first global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(NBU_FLOW_DIR)/scan_stitch.tcl
export NBU_SCAN_CHAINS = 16

# pins as released: every signal pin at the layer, place and shape of A0's
# release 1.5 (flow/a0_pins.def, written by make a0-pin-file from the
# placement of commit 00102e9, whose flow/pins.tcl placed them by edge), so
# that every stepping keeps the cluster slot's pins
export PRE_IO_PLACEMENT_TCL = $(NBU_FLOW_DIR)/c0_pins.tcl
export NBU_PIN_DEF = $(NBU_FLOW_DIR)/a0_pins.def
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# global placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
