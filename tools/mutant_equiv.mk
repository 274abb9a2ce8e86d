# Read after the root Makefile, which sets LANES, THREADS, the libraries and
# tools.mk.
MUTANT_GOLDEN ?= build/h5p/golden/rtl
MUTANT_RTL ?= build/h5p/case/rtl
MUTANT_DIR ?= build/h5p/case
MUTANT_CANDIDATE ?= netlist
MUTANT_BUDGET ?= 1800
MUTANT_UNSET ?= fixed
MUTANT_EQUIV = $(MUTANT_DIR)/equiv
MUTANT_LIBS = $(addprefix in/lib/,$(notdir $(SYNTH_LIBS) $(MACRO_LIBS)))

# the candidate: the mutated RTL as a reference of its own, or its synthesis
ifeq ($(MUTANT_CANDIDATE),netlist)
MUTANT_HINTS := --stages in/stages
define mutant_candidate
	mkdir -p $(MUTANT_DIR)/synth
	$(call synth_copy,$(MUTANT_DIR)/synth,$(MUTANT_RTL))
	cp -r $(MUTANT_DIR)/synth/stages $(MUTANT_EQUIV)/in/stages
	$(call equiv_netlist_reference_of,$(MUTANT_EQUIV)/in/mutant.v,$(MUTANT_DIR)/synth/nbu.v) \
		> $(MUTANT_DIR)/candidate.log 2>&1 || { tail -20 $(MUTANT_DIR)/candidate.log; false; }
endef
else
MUTANT_HINTS :=
define mutant_candidate
	$(call equiv_reference_of,$(MUTANT_DIR)/candidate,$(MUTANT_RTL)) > $(MUTANT_DIR)/candidate.log 2>&1 \
		|| { tail -20 $(MUTANT_DIR)/candidate.log; false; }
	cp $(MUTANT_DIR)/candidate/in/ref.v $(MUTANT_EQUIV)/in/mutant.v
endef
endif

.PHONY: mutant-equiv
mutant-equiv: $(SYNTH_LIBS)
	rm -rf $(MUTANT_EQUIV) $(MUTANT_DIR)/candidate
	mkdir -p $(MUTANT_EQUIV)/in/lib $(MUTANT_DIR)/candidate/in
	cp $(SYNTH_LIBS) $(MACRO_LIBS) $(MUTANT_EQUIV)/in/lib/
	$(call equiv_reference_of,$(MUTANT_EQUIV),$(MUTANT_GOLDEN)) > $(MUTANT_DIR)/reference.log 2>&1 \
		|| { tail -20 $(MUTANT_DIR)/reference.log; false; }
	$(mutant_candidate)
	python3 tools/equiv_job.py --reference in/ref.v --netlist in/mutant.v $(MUTANT_HINTS) --libs $(MUTANT_LIBS) \
		--mode reset --reset rst_n=0 ctl_rst_n=0 --unset-registers $(MUTANT_UNSET) \
		--budget $(MUTANT_BUDGET) > $(MUTANT_EQUIV)/job.yaml
	( $(call equiv_job_in,$(MUTANT_EQUIV),job.yaml,equiv.log) ); status=$$?; \
		verdict=$$(grep -o 'Verdict: .*' $(MUTANT_EQUIV)/equiv.log | tail -n 1); \
		case "$$status $$verdict" in \
			"0 Verdict: EQUIVALENT "*) word=equivalent ;; \
			"1 Verdict: NOT-EQUIVALENT "*) word=different ;; \
			*) word=undecided ;; \
		esac; \
		echo "$$word $$status $${verdict:-no verdict line}" > $(MUTANT_EQUIV)/verdict.txt
