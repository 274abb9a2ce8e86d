# The project's own sign-off scripts, for the targets that the sign-off
# command does not measure. Each is one command from the root, reads
# build/flow/final.def unless told otherwise, prints one result line and
# exits non-zero on a miss or when it cannot run.

# one target a script, on another database if OWN_DEF is given
OWN_DEF ?= build/flow/final.def
OWN_PLACED_DEF ?= build/flow/3_5_place_dp.def
OWN_DIR := build/own
OWN_CHECKS := own-gating own-sram-access own-scan-shift own-xcheck own-clock-tree own-slvt-share own-spares own-outline

.PHONY: own-checks own-checks-b1 $(OWN_CHECKS)

own-checks:
	@failed=0; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed"; \
	[ $$failed -eq 0 ]

# B1: its layout through the same scripts but the RTL test of the gates,
# then the base-layer XOR, the count of the spares it takes and the
# equivalence of its netlist with the patched RTL
OWN_CHECKS_B1 := own-scan-shift own-xcheck own-clock-tree own-slvt-share own-spares own-outline

own-checks-b1:
	@failed=0; for check in $(OWN_CHECKS_B1); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check OWN_DEF=build/b1/flow/final.def \
			OWN_DIR=build/own-b1 || failed=$$((failed + 1)); \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) b1-xor || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) b1-spares || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) b1-equiv || failed=$$((failed + 1)); \
	echo "own checks of B1: $$failed of $$(( $(words $(OWN_CHECKS_B1)) + 3 )) failed"; \
	[ $$failed -eq 0 ]

own-gating:
	@bash tests/gating/run.sh --build $(OWN_DIR)/gating

own-sram-access:
	@bash tests/sram_access/run.sh --build $(OWN_DIR)/sram_access

own-scan-shift:
	@python3 scripts/scan_shift.py --def $(OWN_DEF) --out $(OWN_DIR)/scan

own-xcheck:
	@bash tools/xcheck.sh $(OWN_DEF)

own-clock-tree:
	@python3 scripts/clock_tree_report.py --def $(OWN_DEF) --out $(OWN_DIR)/clock

own-slvt-share:
	@python3 scripts/slvt_share.py --def $(OWN_DEF)

own-spares:
	@python3 scripts/spare_check.py --def $(OWN_DEF)

own-outline:
	@python3 scripts/outline_check.py --def $(OWN_DEF) --placed $(OWN_PLACED_DEF) --config flow/config.mk
