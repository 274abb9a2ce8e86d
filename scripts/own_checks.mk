# one target a script, on another database if OWN_DEF is given
OWN_DEF ?= build/flow/final.def
OWN_PLACED_DEF ?= build/flow/3_5_place_dp.def
OWN_DIR := build/own
# the copy of the design and bench that the RTL tests run: the repository's
# own, or the patched B1 copy (build/b1/src)
OWN_SOURCE ?= .
OWN_DB ?= build/flow/6_final.odb
# the flow settings that give the planned outline, and a level's own bounds
OWN_CONFIG ?= flow/config.mk
OWN_OUTLINE ?=
# a level with memories of its own (F0): their set, whose models the scripts
# take from the copy's bench, and the constraints that time its clock tree
OWN_MEMORIES ?=
OWN_CLOCK_SDC ?=
OWN_MEMORY_OPTIONS = $(if $(OWN_MEMORIES),--memories $(OWN_MEMORIES) --models $(OWN_SOURCE)/tb/models)
OWN_CHECKS := own-gating own-sram-access own-ports own-tile-gap own-scan-shift own-xcheck own-clock-tree own-slvt-share own-spares \
	own-outline own-router-drc

.PHONY: own-ports own-tile-gap own-checks own-checks-b1 own-checks-c0 own-checks-d0 own-checks-e0 router-drc-bad own-adder own-row-reduce own-stream-out \
	own-macro-clock macro-clock-bad $(OWN_CHECKS) own-checks-f0 own-f0-accumulator macro-clock-bad-f0 floorplan-f0-bad

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# B1: the RTL tests on the patched copy and its layout through the same
# scripts, then the XOR of every layer, the wiring of every net against A0,
# the count of the spares it takes and the equivalence of its netlist with
# the patched RTL
OWN_CHECKS_B1 := $(OWN_CHECKS)
OWN_CHECKS_B1_MORE := b1-xor b1-wiring b1-spares b1-equiv

own-checks-b1: b1-source
	@failed=0; for check in $(OWN_CHECKS_B1); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DEF=build/b1/flow/final.def \
			OWN_DIR=build/own-b1 OWN_SOURCE=build/b1/src OWN_DB=build/b1/flow/6_final.odb || failed=$$((failed + 1)); \
	done; \
	for check in $(OWN_CHECKS_B1_MORE); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks of B1: $$failed of $(words $(OWN_CHECKS_B1) $(OWN_CHECKS_B1_MORE)) failed"; \
	[ $$failed -eq 0 ]

# C0: the same scripts on its copy and layout, its mean clock insertion
# against A0's, its die, pins and macro places against A0's, and the tests of
# its arithmetic changes
OWN_CHECKS_C0_MORE := c0-pins own-adder own-row-reduce own-stream-out
A0_CLOCK_MEANS := build/own-c0/reference/means.txt

own-checks-c0: c0-source
	@failed=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DEF=build/c0/flow/final.def \
			OWN_PLACED_DEF=build/c0/flow/3_5_place_dp.def OWN_DIR=build/own-c0 OWN_SOURCE=build/c0/src \
			OWN_DB=build/c0/flow/6_final.odb OWN_CLOCK_REFERENCE=$(A0_CLOCK_MEANS) || failed=$$((failed + 1)); \
	done; \
	for check in $(OWN_CHECKS_C0_MORE); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DIR=build/own-c0 \
			OWN_SOURCE=build/c0/src || failed=$$((failed + 1)); \
	done; \
	echo "own checks of C0: $$failed of $(words $(OWN_CHECKS) $(OWN_CHECKS_C0_MORE)) failed"; \
	[ $$failed -eq 0 ]

# D0: the same scripts on its copy and layout, with A0's means as the
# reference of its insertion and each memory's lead over its launching
# registers, its die, pins and macro places against A0's, the adder and row
# reduction tests on its copy, and the count of each memory's clock edges on
# the final netlist. The stream lockstep test is left out: it checks C0's
# skid registers, which D0 does not take, and fails on A0's output stages by
# design, since their ready reaches clock-gate enables.
OWN_CHECKS_D0_MORE := d0-pins own-adder own-row-reduce own-macro-clock
A0_CLOCK_MEANS_D0 := build/own-d0/reference/means.txt

own-checks-d0: d0-source
	@failed=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DEF=$(D0)/flow/final.def \
			OWN_PLACED_DEF=$(D0)/flow/3_5_place_dp.def OWN_DIR=build/own-d0 OWN_SOURCE=$(D0)/src \
			OWN_DB=$(D0)/flow/6_final.odb OWN_CLOCK_REFERENCE=$(A0_CLOCK_MEANS_D0) OWN_MACRO_LEAD=0 \
			|| failed=$$((failed + 1)); \
	done; \
	for check in $(OWN_CHECKS_D0_MORE); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DIR=build/own-d0 \
			OWN_SOURCE=$(D0)/src OWN_DEF=$(D0)/flow/final.def || failed=$$((failed + 1)); \
	done; \
	echo "own checks of D0: $$failed of $(words $(OWN_CHECKS) $(OWN_CHECKS_D0_MORE)) failed"; \
	[ $$failed -eq 0 ]

# E0: D0's scripts on E0's copy and layout, with E0's outline (die, aspect,
# utilization at placement and after routing), its pins on A0's edges in A0's
# order, and each memory's lead over its launching registers. E0 is balanced
# against other E0 clusters, not A0, so its means are recorded and not held
# to A0's. The stream lockstep test is left out as for D0.
OWN_CHECKS_E0_MORE := e0-pins own-adder own-row-reduce own-macro-clock

own-checks-e0: e0-source
	@failed=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DEF=$(E0)/flow/final.def \
			OWN_PLACED_DEF=$(E0)/flow/3_5_place_dp.def OWN_DIR=build/own-e0 OWN_SOURCE=$(E0)/src \
			OWN_DB=$(E0)/flow/6_final.odb OWN_CLOCK_REFERENCE= OWN_MACRO_LEAD=0 \
			OWN_CONFIG=flow/e0_config.mk OWN_OUTLINE="$(E0_OUTLINE)" || failed=$$((failed + 1)); \
	done; \
	for check in $(OWN_CHECKS_E0_MORE); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DIR=build/own-e0 \
			OWN_SOURCE=$(E0)/src OWN_DEF=$(E0)/flow/final.def || failed=$$((failed + 1)); \
	done; \
	echo "own checks of E0: $$failed of $(words $(OWN_CHECKS) $(OWN_CHECKS_E0_MORE)) failed"; \
	[ $$failed -eq 0 ]

# F0: E0's scripts on F0's copy and layout, with F0's memories and the
# models of its copy, E0's means as the reference of its insertion at both
# corners (the top's tree was balanced on them), each memory's lead over its
# launching registers, F0's outline, its die and pins against E0's, the
# adder, row reduction and accumulator tests on its copy, and the count of
# each of its 14 memories' clock edges on the final netlist. The stream
# lockstep test is left out as for D0.
OWN_CHECKS_F0_MORE := f0-pins own-adder own-row-reduce own-f0-accumulator own-macro-clock
E0_CLOCK_MEANS := build/own-f0/reference/means.txt

own-checks-f0: f0-source f0-sdc
	@failed=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DEF=$(F0)/flow/final.def \
			OWN_PLACED_DEF=$(F0)/flow/3_5_place_dp.def OWN_DIR=build/own-f0 OWN_SOURCE=$(F0)/src \
			OWN_DB=$(F0)/flow/6_final.odb OWN_CLOCK_REFERENCE=$(E0_CLOCK_MEANS) OWN_MACRO_LEAD=0 \
			OWN_CONFIG=flow/f0_config.mk OWN_OUTLINE="$(F0_OUTLINE)" OWN_MEMORIES=f0 \
			OWN_CLOCK_SDC=$(F0_SDC)/func.sdc || failed=$$((failed + 1)); \
	done; \
	for check in $(OWN_CHECKS_F0_MORE); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DIR=build/own-f0 \
			OWN_SOURCE=$(F0)/src OWN_DEF=$(F0)/flow/final.def OWN_MEMORIES=f0 || failed=$$((failed + 1)); \
	done; \
	echo "own checks of F0: $$failed of $(words $(OWN_CHECKS) $(OWN_CHECKS_F0_MORE)) failed"; \
	[ $$failed -eq 0 ]

# E0's means, from a run of its own on E0's routed layout
$(E0_CLOCK_MEANS): $(E0)/flow/final.def
	python3 scripts/clock_tree_report.py --def $(E0)/flow/final.def --out $(@D)

own-f0-accumulator:
	@bash tests/f0_accumulator/run.sh --source $(OWN_SOURCE) --build $(OWN_DIR)/f0_accumulator

# bad inputs of F0's pin check against E0: a south pin one track east and
# the die one row taller, each in a copy of F0's DEF, must fail; F0's DEF
# itself, and a copy with a memory one site east, must pass, since the
# memories are not compared
F0_PIN_BAD := build/own-bad/pin_die_f0

f0-pins-bad:
	@mkdir -p $(F0_PIN_BAD)
	@for file in $(E0_PIN_BASE) $(F0_PIN_DEF); do \
		[ -f $$file ] || { echo "f0-pins-bad: FAIL cannot run, no DEF $$file"; exit 1; }; done
	@failed=0; for case in "self 0 PASS" "macro_move 0 PASS" \
		"pin_track 1 FAIL 1 difference from the base .die 0, pins 1, macros not compared.$$" \
		"die_row 1 FAIL 1 difference from the base .die 1, pins 0, macros not compared.$$"; do \
		read -r name want pattern <<< "$$case"; \
		if [ $$name = self ]; then candidate=$(F0_PIN_DEF); else \
			candidate=$(F0_PIN_BAD)/$$name.def; \
			awk -f tests/cases/pin_die/$$name.awk $(F0_PIN_DEF) > $$candidate; \
			if cmp -s $(F0_PIN_DEF) $$candidate; then \
				echo "MISS $$name: the recipe changed nothing"; failed=$$((failed + 1)); continue; fi; \
		fi; \
		python3 scripts/pin_die_check.py --base $(E0_PIN_BASE) --candidate $$candidate --no-macros \
			--report $(F0_PIN_BAD)/$$name.rpt > $(F0_PIN_BAD)/$$name.log 2>&1; status=$$?; \
		verdict=$$(tail -1 $(F0_PIN_BAD)/$$name.log); \
		if [ $$status -eq $$want ] && echo "$$verdict" | grep -Eq "^PIN DIE CHECK: $$pattern"; then \
			echo "ok   $$name: exit $$status, $$verdict"; \
		else echo "MISS $$name: exit $$status, expected $$want: $$verdict"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "f0-pins-bad: PASS, the moved pin and the changed die each failed against E0"; \
	else echo "f0-pins-bad: MISS, $$failed cases did not behave"; false; fi

# bad inputs of the floorplan check's F0 rules: the history pair at E0's
# place, on a channel mouth, and one 256x256 upright, each in a copy of F0's
# placed DEF
floorplan-f0-bad:
	@bash tests/cases/floorplan_f0/run.sh --def $(F0)/flow/3_5_place_dp.def --netlist $(F0)/synth/nbu.v \
		--outline "$(F0_OUTLINE)" --out build/own-bad/floorplan_f0

$(A0_CLOCK_MEANS_D0): build/flow/final.def
	python3 scripts/clock_tree_report.py --def build/flow/final.def --out $(@D)

# A0's means, from a run of its own so that A0's checks may run beside
$(A0_CLOCK_MEANS): build/flow/final.def
	python3 scripts/clock_tree_report.py --def build/flow/final.def --out $(@D)

own-adder:
	@bash tests/adder/run.sh --source $(OWN_SOURCE) --build $(OWN_DIR)/adder

own-row-reduce:
	@bash tests/c0_row_reduce/run.sh --source $(OWN_SOURCE) --build $(OWN_DIR)/row_reduce

own-stream-out:
	@bash tests/c0_stream_out/run.sh --source $(OWN_SOURCE) --build $(OWN_DIR)/stream_out | tail -1; \
		exit $${PIPESTATUS[0]}

# each memory's clock edges against its enabled cycles on the sign-off
# workload, on the netlist of the routed layout
own-macro-clock:
	@python3 scripts/macro_clock_count.py $(if $(OWN_NETLIST),--netlist $(OWN_NETLIST),--def $(OWN_DEF)) \
		--out $(OWN_DIR)/macro_clock $(OWN_MEMORY_OPTIONS)

# its bad input: one memory of the routed D0 wired past its gate
macro-clock-bad:
	@mkdir -p build/own-bad/macro_clock
	@python3 tests/cases/macro_clock/past_gate.py $(D0)/flow/6_final.v build/own-bad/macro_clock/past_gate.v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-macro-clock \
		OWN_NETLIST=build/own-bad/macro_clock/past_gate.v OWN_DIR=build/own-bad > build/own-bad/macro_clock.log 2>&1; \
	tail -1 build/own-bad/macro_clock.log; \
	if grep -q '^macro clock count: FAIL .* 1 of 18 macros clocked in cycles without ce_in' build/own-bad/macro_clock.log; then \
		echo "macro-clock-bad: PASS, the memory wired past its gate was seen"; \
	else echo "macro-clock-bad: MISS, the memory wired past its gate was not seen"; false; fi

# its F0 variant: one memory of F0's final netlist wired past its gate
F0_MACRO_CLOCK_NETLIST ?= $(F0)/flow/6_final.v

macro-clock-bad-f0:
	@mkdir -p build/own-bad/macro_clock_f0
	@python3 tests/cases/macro_clock/past_gate.py --memories f0 $(F0_MACRO_CLOCK_NETLIST) \
		build/own-bad/macro_clock_f0/past_gate.v
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-macro-clock \
		OWN_NETLIST=build/own-bad/macro_clock_f0/past_gate.v OWN_DIR=build/own-bad/f0 OWN_MEMORIES=f0 \
		OWN_SOURCE=$(F0)/src > build/own-bad/macro_clock_f0.log 2>&1; \
	grep '^macro clock count:' build/own-bad/macro_clock_f0.log || tail -1 build/own-bad/macro_clock_f0.log; \
	if grep -q '^macro clock count: FAIL .* 1 of 14 macros clocked in cycles without ce_in' build/own-bad/macro_clock_f0.log; then \
		echo "macro-clock-bad-f0: PASS, the memory wired past its gate was seen"; \
	else echo "macro-clock-bad-f0: MISS, the memory wired past its gate was not seen"; false; fi

own-gating:
	@bash tests/gating/run.sh --build $(OWN_DIR)/gating --source $(OWN_SOURCE)

own-sram-access:
	@bash tests/sram_access/run.sh --build $(OWN_DIR)/sram_access --source $(OWN_SOURCE)

own-ports:
	@bash tests/ports/run.sh --build $(OWN_DIR)/ports --source $(OWN_SOURCE)

own-tile-gap:
	@bash tests/tile_gap/run.sh --build $(OWN_DIR)/tile_gap --source $(OWN_SOURCE)

own-scan-shift:
	@python3 scripts/scan_shift.py --def $(OWN_DEF) --out $(OWN_DIR)/scan $(OWN_MEMORY_OPTIONS)

own-xcheck:
	@bash tools/xcheck.sh $(OWN_DEF) $(OWN_DIR)/xcheck $(OWN_MEMORY_OPTIONS)

own-clock-tree: $(OWN_CLOCK_REFERENCE)
	@python3 scripts/clock_tree_report.py --def $(OWN_DEF) --out $(OWN_DIR)/clock \
		$(if $(OWN_CLOCK_REFERENCE),--reference $(OWN_CLOCK_REFERENCE)) \
		$(if $(OWN_MACRO_LEAD),--macro-lead $(OWN_MACRO_LEAD)) \
		$(if $(OWN_MEMORIES),--memories $(OWN_MEMORIES)) $(if $(OWN_CLOCK_SDC),--sdc $(OWN_CLOCK_SDC))

own-slvt-share:
	@python3 scripts/slvt_share.py --def $(OWN_DEF)

own-spares:
	@python3 scripts/spare_check.py --def $(OWN_DEF)

own-outline:
	@python3 scripts/outline_check.py --def $(OWN_DEF) --placed $(OWN_PLACED_DEF) --config $(OWN_CONFIG) $(OWN_OUTLINE)

# the router's own count of violations over the whole die, routing nothing;
# the sign-off command's drc check runs its deck on a share of the die's
# windows, so this count covers the rest. router-drc-bad is its bad input.
own-router-drc:
	@mkdir -p $(OWN_DIR)
	@DRC_DB=$(OWN_DB) DRC_REPORT=$(OWN_DIR)/router_drc.rpt $(ROUTER_DRC_COMMAND) > $(OWN_DIR)/router_drc.log 2>&1; \
		line=$$(grep '^ROUTER DRC:' $(OWN_DIR)/router_drc.log); \
		echo "$${line:-ROUTER DRC: FAIL cannot run, see $(OWN_DIR)/router_drc.log}"; \
		echo "$$line" | grep -q '^ROUTER DRC: 0 violations'

router-drc-bad:
	@mkdir -p build/own-bad
	@DRC_DB=$(OWN_DB) BAD_DB=build/own-bad/shifted.odb $(ROUTER_SCRIPT) tests/cases/router_drc/shift_cell.tcl \
		> build/own-bad/shift_cell.log 2>&1 || { tail -5 build/own-bad/shift_cell.log; false; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-router-drc OWN_DB=build/own-bad/shifted.odb \
		OWN_DIR=build/own-bad; \
		if grep -qE '^ROUTER DRC: [1-9][0-9]* violations' build/own-bad/router_drc.log; then \
			echo "router-drc-bad: PASS, the moved cell was seen"; \
		else echo "router-drc-bad: MISS, the moved cell was not seen"; false; fi
