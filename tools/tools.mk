# command lines of synthesis, layout and equivalence
# The Makefile at the root sets the folders, LANES, THREADS and the libraries.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck

# synthesis
SYNTH_COMMAND = $(GATESYN) tools/synth.tcl $(SYNTH) $(SYNTH)/lib $(MACRO_LIB_DIR) $(LANES) flat \
	> $(SYNTH)/synth.log 2>&1 || { tail -40 $(SYNTH)/synth.log; false; }
SYNTH_UNITS_COMMAND = mkdir -p $(SYNTH)/units && $(GATESYN) tools/synth.tcl $(SYNTH)/units $(SYNTH)/lib \
	$(MACRO_LIB_DIR) $(LANES) units > $(SYNTH)/units/synth.log 2>&1 || { tail -40 $(SYNTH)/units/synth.log; false; }

# the stock flow on the router, one stage a call, with the settings file
# that the Makefile gives the stage in FLOW_CONFIG
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	WORK_HOME=$(abspath $(FLOW)) RESULTS_DIR=$(abspath $(FLOW)) \
	LOG_DIR=$(abspath $(FLOW))/logs REPORTS_DIR=$(abspath $(FLOW))/reports \
	OBJECTS_DIR=$(abspath $(FLOW))/objects

# a script of the project's own in a session of the router
ROUTER_SCRIPT = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)

# equivalence: the reference from the RTL, then the check in the real folder
EQUIV_REFERENCE = $(GATESYN) ref --top nbu -G LANES=$(LANES) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	--remove-port scan_out --threads $(THREADS) -o $(EQUIV)/in/ref.v $(sort $(wildcard rtl/*.sv))
EQUIV_COMMAND = cd "$$(realpath $(EQUIV))" && $(EQCHECK) --config job.yaml > equiv.log 2>&1
