# command lines of synthesis, layout and equivalence
# The Makefile at the root sets the folders, LANES, THREADS and the libraries.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# synthesis
SYNTH_COMMAND = $(GATESYN) tools/synth.tcl $(SYNTH) $(SYNTH)/lib $(MACRO_LIB_DIR) $(LANES) flat \
	> $(SYNTH)/synth.log 2>&1 || { tail -40 $(SYNTH)/synth.log; false; }
# the same synthesis of another copy of the RTL: folder, RTL folder, the
# flow's constraints if not A0's, and the memories if not A0's (a
# comma-separated list)
synth_copy = $(GATESYN) tools/synth.tcl $(1) $(SYNTH)/lib $(MACRO_LIB_DIR) $(LANES) flat $(2) $(3) $(4) \
	> $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; false; }
synth_units_copy = mkdir -p $(1)/units && $(GATESYN) tools/synth.tcl $(1)/units $(SYNTH)/lib $(MACRO_LIB_DIR) $(LANES) \
	units $(2) $(3) $(4) > $(1)/units/synth.log 2>&1 || { tail -40 $(1)/units/synth.log; false; }
SYNTH_UNITS_COMMAND = mkdir -p $(SYNTH)/units && $(GATESYN) tools/synth.tcl $(SYNTH)/units $(SYNTH)/lib \
	$(MACRO_LIB_DIR) $(LANES) units > $(SYNTH)/units/synth.log 2>&1 || { tail -40 $(SYNTH)/units/synth.log; false; }

# the stock flow on the router, one stage a call, with the settings file
# that the Makefile gives the stage in FLOW_CONFIG
flow_make_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(2) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	WORK_HOME=$(abspath $(1)) RESULTS_DIR=$(abspath $(1)) \
	LOG_DIR=$(abspath $(1))/logs REPORTS_DIR=$(abspath $(1))/reports \
	OBJECTS_DIR=$(abspath $(1))/objects
FLOW_MAKE = $(call flow_make_in,$(FLOW),$(FLOW_CONFIG))

# one simulation: file list, top, build folder and plusargs from SIM_FILES,
# SIM_TOP, SIM_DIR and SIM_ARGS in the environment
SIMULATE = poppy sim -f "$$SIM_FILES" --top "$$SIM_TOP" --seed 1 --threads 1 --build-threads 4 --cache "$$SIM_DIR/cache" $$SIM_ARGS

# the router's timer reading paths as sign-off's does, for the views
VIEW_TIMER_SETTINGS := tools/view_timer.tcl

# a script of the project's own in a session of the router
ROUTER_SCRIPT = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# the router's count of violations over a whole routed database; the caller
# adds DRC_DB and DRC_REPORT
ROUTER_DRC_COMMAND = MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 $(ROUTER_SCRIPT) tools/router_drc.tcl


# equivalence: the reference from the RTL (folder, RTL folder, and the
# libraries if not A0's), then the check in the real folder
equiv_reference_of = $(GATESYN) ref --top nbu -G LANES=$(LANES) $(foreach lib,$(or $(3),$(SYNTH_LIBS) $(MACRO_LIBS)),--lib $(lib)) \
	--remove-port scan_out --threads $(THREADS) -o $(1)/in/ref.v $(2)/*.sv
equiv_command_in = cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > equiv.log 2>&1
# a synthesized netlist as the reference: its file, the netlist
equiv_netlist_reference_of = $(GATESYN) ref --top nbu $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	--remove-port scan_out --threads $(THREADS) -o $(1) $(2)
# one job of a folder: folder, job file, log
equiv_job_in = cd "$$(realpath $(1))" && $(EQCHECK) --config $(2) > $(3) 2>&1
EQUIV_REFERENCE = $(call equiv_reference_of,$(EQUIV),rtl)
EQUIV_COMMAND = $(call equiv_command_in,$(EQUIV))
