SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PDK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIB_DIR := $(PDK_LIB_DIR)
MACRO_LIBS := $(addprefix $(MACRO_LIB_DIR)/,fakeram_256x64.lib fakeram_256x128.lib fakeram7_256x32.lib)
# the library's LEFs, for sessions that read a DEF
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix $(LEF_DIR)/,fakeram_256x64.lef fakeram_256x128.lef fakeram7_256x32.lef)

LANES ?= 2
THREADS ?= 4
SYNTH := build/synth
FLOW := build/flow
EQUIV := build/flow/equiv
STAMP := python3 scripts/stamp.py

include tools/tools.mk

.PHONY: all synth floorplan place cts grt route final ci-flow flow-checks equiv timing ir early image so-timing so-timing-c0 signoff clean-flow FORCE
all: ci-flow

# slow-corner libraries, unpacked at run time
SYNTH_LIB_NAMES := $(notdir $(basename $(wildcard \
	$(foreach group,AO INVBUF OA SIMPLE,$(PDK_LIB_DIR)/asap7sc7p5t_$(group)_*VT_SS_nldm_*.lib.gz))))
SYNTH_LIB_NAMES += $(notdir $(wildcard $(PDK_LIB_DIR)/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib))
SYNTH_LIBS := $(addprefix $(SYNTH)/lib/,$(SYNTH_LIB_NAMES))

# Each is written under a name of its own and then renamed, so that two makes
# that unpack the same library side by side never leave a part of one.
$(SYNTH)/lib/%.lib: $(PDK_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.$$$$ && mv -f $@.$$$$ $@

$(SYNTH)/lib/%.lib: $(PDK_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@.$$$$ && mv -f $@.$$$$ $@

# the unpacked libraries alone, which CI makes once ahead of its lanes
.PHONY: libs
libs: $(SYNTH_LIBS)

# synthesis
RTL := $(sort $(wildcard rtl/*.sv))

synth: $(SYNTH)/nbu.v

$(SYNTH)/reset_known.txt: $(SYNTH)/nbu.v ;

$(SYNTH)/nbu.v: $(SYNTH_LIBS) FORCE
	@mkdir -p $(SYNTH)
	@$(STAMP) $(SYNTH)/synth.stamp --word LANES=$(LANES) $(RTL) tools/synth.tcl constraints/flow.sdc \
		$(SYNTH_LIBS) scripts/reset_known.py --output $@ --output $(SYNTH)/reset_known.txt -- bash -c '$(SYNTH_COMMAND) && python3 scripts/cell_count.py $@ > $(SYNTH)/cells.txt \
		&& $(SYNTH_UNITS_COMMAND) && python3 scripts/cell_count.py $(SYNTH)/units/nbu.v > $(SYNTH)/cells_by_unit.txt \
		&& python3 scripts/reset_known.py --netlist $@ --lib $(SYNTH_LIBS) --out $(SYNTH)/reset_known.txt'
	@tail -2 $(SYNTH)/cells.txt | head -1
	@cat $(SYNTH)/cells_by_unit.txt

# layout stages: each runs when the content of its inputs changes, and leaves
# its database and a DEF in build/flow. The stages through placement read
# flow/config.mk, the later ones flow/route.mk, which includes it.
FLOW_SETTINGS := flow/config.mk
ROUTE_SETTINGS := flow/config.mk flow/route.mk
FLOW_CONFIG = flow/config.mk

# one layout stage: folder, stage, inputs, the flow's targets, settings files
# (the last is the flow's configuration), and whether the flow writes the DEF
define stage_in
$(1)/$(2).odb: FLOW_CONFIG = $(lastword $(5))
$(1)/$(2).odb: $(3) FORCE
	@mkdir -p $(1)/stamps
	@$(STAMP) $(1)/stamps/$(2) $(3) $(foreach file,$(5),--settings $(file)) \
		--output $(1)/$(2).odb --output $(1)/$(2).def -- \
		bash -c 'mkdir -p $(1)/logs && { $$(call flow_make_in,$(1),$$(FLOW_CONFIG)) $(4) > $(1)/logs/$(2).make.log 2>&1 \
			|| { tail -30 $(1)/logs/$(2).make.log; false; }; } \
			&& $(if $(6),true,DEF_IN=$(1)/$(2).odb DEF_OUT=$(1)/$(2).def $(ROUTER_SCRIPT) flow/write_def.tcl \
				> $(1)/logs/$(2).def.log)'
endef

stage = $(call stage_in,$(FLOW),$(1),$(2),$(3),$(if $(4),$(4),$(FLOW_SETTINGS)),$(5))

$(eval $(call stage,1_synth,$(SYNTH)/nbu.v constraints/flow.sdc,do-yosys do-1_synth))
$(eval $(call stage,2_1_floorplan,$(FLOW)/1_synth.odb $(FLOW)/1_synth.sdc flow/scan_swap.tcl,do-2_1_floorplan))
$(eval $(call stage,2_2_floorplan_macro,$(FLOW)/2_1_floorplan.odb $(FLOW)/1_synth.sdc flow/macros.tcl,do-2_2_floorplan_macro))
$(eval $(call stage,2_3_floorplan_tapcell,$(FLOW)/2_2_floorplan_macro.odb flow/tapcell.tcl,do-2_3_floorplan_tapcell))
$(eval $(call stage,2_4_floorplan_pdn,$(FLOW)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/spares.tcl,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,$(FLOW)/2_4_floorplan_pdn.odb $(FLOW)/2_floorplan.sdc flow/scan_stitch.tcl \
	$(SYNTH)/reset_known.txt,do-3_1_place_gp_skip_io))
$(eval $(call stage,3_2_place_iop,$(FLOW)/3_1_place_gp_skip_io.odb flow/c0_pins.tcl flow/a0_pins.def,do-3_2_place_iop))
$(eval $(call stage,3_3_place_gp,$(FLOW)/3_2_place_iop.odb $(FLOW)/2_floorplan.sdc,do-3_3_place_gp))
$(eval $(call stage,3_4_place_resized,$(FLOW)/3_3_place_gp.odb $(FLOW)/2_floorplan.sdc,do-3_4_place_resized))
$(eval $(call stage,3_5_place_dp,$(FLOW)/3_4_place_resized.odb,do-3_5_place_dp do-3_place do-3_place.sdc))

$(FLOW)/2_floorplan.sdc: $(FLOW)/2_4_floorplan_pdn.odb ;
$(FLOW)/3_place.odb: $(FLOW)/3_5_place_dp.odb ;
$(FLOW)/%.sdc: $(FLOW)/%.odb ;

floorplan: $(FLOW)/2_4_floorplan_pdn.odb
place: $(FLOW)/3_5_place_dp.odb

# clock tree, routing and the final database. The final report writes the
# DEF of 6_final itself, after the routing obstructions are taken out.
CTS_HOOKS := flow/clock_tree.tcl flow/post_cts.tcl flow/clock_report.tcl constraints/flow.sdc
$(eval $(call stage,4_1_cts,$(FLOW)/3_place.odb $(FLOW)/3_place.sdc $(CTS_HOOKS),do-4_1_cts do-4_cts,$(ROUTE_SETTINGS)))
$(eval $(call stage,5_1_grt,$(FLOW)/4_cts.odb $(FLOW)/4_cts.sdc flow/post_grt.tcl flow/clock_report.tcl,\
	do-5_1_grt,$(ROUTE_SETTINGS)))
$(eval $(call stage,5_2_route,$(FLOW)/5_1_grt.odb $(FLOW)/5_1_grt.sdc,do-5_2_route,$(ROUTE_SETTINGS)))
$(eval $(call stage,5_3_fillcell,$(FLOW)/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc,$(ROUTE_SETTINGS)))
$(eval $(call stage,6_final,$(FLOW)/5_3_fillcell.odb $(FLOW)/5_route.sdc flow/final_report.tcl \
	flow/post_final.tcl flow/clock_report.tcl,\
	do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(ROUTE_SETTINGS),own-def))

$(FLOW)/4_cts.odb: $(FLOW)/4_1_cts.odb ;
$(FLOW)/5_route.sdc: $(FLOW)/5_3_fillcell.odb ;
$(FLOW)/6_final.def: $(FLOW)/6_final.odb ;

cts: $(FLOW)/4_1_cts.odb
grt: $(FLOW)/5_1_grt.odb
route: $(FLOW)/6_final.odb

# GDS by the flow's KLayout merge, and the files that sign-off reads
$(FLOW)/6_final.gds: FLOW_CONFIG = flow/route.mk
$(FLOW)/6_final.gds: $(FLOW)/6_final.def FORCE
	@$(STAMP) $(FLOW)/stamps/6_final_gds $(FLOW)/6_final.def $(foreach file,$(ROUTE_SETTINGS),--settings $(file)) \
		--output $@ -- bash -c '$(FLOW_MAKE) do-gds > $(FLOW)/logs/6_gds.make.log 2>&1 \
			|| { tail -30 $(FLOW)/logs/6_gds.make.log; false; }'

$(FLOW)/final.def: $(FLOW)/6_final.def
	cp $< $@

$(FLOW)/final.gds: $(FLOW)/6_final.gds
	cp $< $@

final: $(FLOW)/final.def $(FLOW)/final.gds

# hand-off views of the routed block, each corner's in a session of its own
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow fast
LIB_GROUPS := AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,$(LIB_GROUPS),$(PDK_LIB_DIR)/asap7sc7p5t_$(firstword \
	$(subst _, ,$(group)))_$(vt)_$(1)_nldm_$(lastword $(subst _, ,$(group))).lib$(if $(filter SEQ_%,$(group)),,.gz)))
VIEW_CELL_LIBS_slow := $(call corner_libs,SS)
VIEW_CELL_LIBS_fast := $(call corner_libs,FF)
VIEW_LIBS_slow := $(VIEW_CELL_LIBS_slow) $(MACRO_LIBS)
VIEW_LIBS_fast := $(VIEW_CELL_LIBS_fast) $(MACRO_LIBS)
VIEW_ENV = RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# the views of one routed database: its flow folder, its views folder, the
# folder of its constraints by mode (A0's if not given), and its memories'
# libraries (A0's if not given)
define views_of
$(2)/views.sdc: $(or $(3),constraints)/func.sdc
	@mkdir -p $$(@D)
	{ echo "# generated by the Makefile from $$<, without its set_driving_cell lines"; \
		grep -v '^set_driving_cell' $$<; } > $$@

$(2)/nbu_%.lib $(2)/nbu_%.spef &: $(1)/6_final.odb $(2)/views.sdc scripts/block_model.tcl $(VIEW_TIMER_SETTINGS)
	FINAL_DB=$(1)/6_final.odb $(VIEW_ENV) TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) LIB_FILES="$$(VIEW_CELL_LIBS_$$*) $(or $(4),$(MACRO_LIBS))" \
		VIEW_SDC=$(2)/views.sdc VIEW_DIR=$(2) \
		VIEW_CORNER=$$* VIEW_LEF=$$(if $$(filter slow,$$*),1,0) $(ROUTER_SCRIPT) scripts/block_model.tcl \
		> $(2)/model_$$*.log 2>&1 || { tail -20 $(2)/model_$$*.log; false; }

$(2)/nbu.lef: $(2)/nbu_slow.lib ;

$(2)/nbu_%.sdc: $(1)/6_final.odb $(or $(3),constraints)/%.sdc scripts/block_sdc.tcl
	@mkdir -p $$(@D)
	FINAL_DB=$(1)/6_final.odb $(VIEW_ENV) LIB_FILES="$(VIEW_CELL_LIBS_slow) $(or $(4),$(MACRO_LIBS))" MODE_SDC=$(or $(3),constraints)/$$*.sdc SDC_OUT=$$@ \
		$(ROUTER_SCRIPT) scripts/block_sdc.tcl > $(2)/sdc_$$*.log 2>&1 || { tail -20 $(2)/sdc_$$*.log; false; }

$(2)/nbu.v: $(1)/6_final.odb
	@mkdir -p $$(@D)
	cp $(1)/6_final.v $$@

$(2)/nbu.gds: $(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(2)/all: $(2)/nbu.gds $(2)/nbu.lef $(foreach corner,$(VIEW_CORNERS),$(2)/nbu_$(corner).lib $(2)/nbu_$(corner).spef) \
	$(2)/nbu.v $(2)/nbu_func.sdc $(2)/nbu_shift.sdc
endef

$(eval $(call views_of,$(FLOW),$(VIEWS)))

.PHONY: views gds lef liberty netlist spef sdc
views: gds lef liberty netlist spef sdc
gds: $(VIEWS)/nbu.gds
lef: $(VIEWS)/nbu.lef
liberty: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/nbu_$(corner).lib)
netlist: $(VIEWS)/nbu.v
spef: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/nbu_$(corner).spef)
sdc: $(VIEWS)/nbu_func.sdc $(VIEWS)/nbu_shift.sdc

# Respin B1: the patched copy of the RTL and bench, its synthesis for the
# equivalence check, and the metal-only change on the routed A0 database.
B1 := build/b1
B1_SRC := $(B1)/src
B1_SYNTH := $(B1)/synth
B1_FLOW := $(B1)/flow
B1_VIEWS := $(B1_FLOW)/views
B1_PATCHES := $(sort $(wildcard eco/b1_*.patch))
BENCH_FILES := $(sort $(wildcard tb/*.sv tb/*.f tb/models/*))

.PHONY: b1-source b1-synth b1-eco b1-final b1-views b1-equiv b1-xor b1-wiring b1-spares b1-timing b1 unit-b1
b1-source: $(B1_SRC)/design.json
b1-synth: $(B1_SYNTH)/nbu.v
b1-eco: $(B1_FLOW)/6_1_fill.odb
b1-final: $(B1_FLOW)/final.def $(B1_FLOW)/final.gds
b1-views: $(B1_VIEWS)/all

$(B1_SRC)/design.json: design.json $(RTL) $(BENCH_FILES) $(B1_PATCHES) FORCE
	@mkdir -p $(B1)
	@$(STAMP) $(B1)/source.stamp design.json $(RTL) $(BENCH_FILES) $(B1_PATCHES) --output $@ -- bash -c '\
		rm -rf $(B1_SRC) && mkdir -p $(B1_SRC) && cp -r rtl tb design.json $(B1_SRC)/ \
		&& for patch in $(B1_PATCHES); do patch -d $(B1_SRC) -p1 -s < $$patch || exit 1; done \
		&& sed -i -e "s|\"rtl/|\"$(B1_SRC)/rtl/|g; s|\"tb/|\"$(B1_SRC)/tb/|g" $@'

$(B1_SYNTH)/nbu.v: $(B1_SRC)/design.json $(SYNTH_LIBS) FORCE
	@mkdir -p $(B1_SYNTH)
	@$(STAMP) $(B1_SYNTH)/synth.stamp --word LANES=$(LANES) $(RTL) $(B1_PATCHES) tools/synth.tcl \
		constraints/flow.sdc $(SYNTH_LIBS) --output $@ -- bash -c '$(call synth_copy,$(B1_SYNTH),$(B1_SRC)/rtl)'

# The change is a script on the routed A0 database, in three steps. The
# edits (flow/eco_b1.tcl) rewire spares and take the wires off the nets they
# touch; a scratch session (flow/eco_route.tcl) routes those nets with every
# other net held as fixed metal; scripts/def_splice.py takes their wiring into
# the patched DEF, which becomes the database. The routing layers are the
# flow's (flow/config.mk) but the top: the change is routed on M2 to M5 alone,
# so that the V5, M6, V6 and M7 masks of A0 serve B1 as they are.
B1_ECO_LAYERS := M2-M5
B1_ECO_ENV = ECO_START=$(FLOW)/6_final.odb ECO_OUT=$(B1_FLOW)/eco_edit.odb ECO_DEF=$(B1_FLOW)/eco_edit.def \
	ECO_NETS=$(B1_FLOW)/reports/eco_nets.txt ECO_ROUTED_DEF=$(B1_FLOW)/eco_routed.def ECO_DRC=$(B1_FLOW)/reports/eco_drc.rpt \
	ECO_REPORT=$(B1_FLOW)/reports/eco_spares.txt ECO_REGISTERS=$(B1_FLOW)/reports/eco_registers.txt \
	LEF_FILES="$(LEF_FILES)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	MIN_ROUTING_LAYER=$(word 1,$(subst -, ,$(B1_ECO_LAYERS))) MAX_ROUTING_LAYER=$(word 2,$(subst -, ,$(B1_ECO_LAYERS))) MIN_CLK_ROUTING_LAYER=M4
B1_ECO_INPUTS = $(FLOW)/6_final.odb $(FLOW)/6_final.sdc flow/eco_b1.tcl flow/eco_route.tcl \
	scripts/def_splice.py flow/def_to_odb.tcl

$(B1_FLOW)/6_1_fill.odb: $(B1_ECO_INPUTS) FORCE
	@mkdir -p $(B1_FLOW)/reports $(B1_FLOW)/logs
	@$(STAMP) $(B1_FLOW)/eco.stamp $(B1_ECO_INPUTS) $(LEF_FILES) --word eco_layers=$(B1_ECO_LAYERS) --output $@ -- bash -c '\
		cp $(FLOW)/6_final.sdc $(B1_FLOW)/6_1_fill.sdc && cp $(FLOW)/6_final.sdc $(B1_FLOW)/5_route.sdc \
		&& { $(B1_ECO_ENV) $(ROUTER_SCRIPT) flow/eco_b1.tcl > $(B1_FLOW)/logs/eco_edit.log 2>&1 \
			|| { tail -30 $(B1_FLOW)/logs/eco_edit.log; false; }; } \
		&& { $(B1_ECO_ENV) $(ROUTER_SCRIPT) flow/eco_route.tcl > $(B1_FLOW)/logs/eco_route.log 2>&1 \
			|| { tail -30 $(B1_FLOW)/logs/eco_route.log; false; }; } \
		&& python3 scripts/def_splice.py --base $(B1_FLOW)/eco_edit.def --routed $(B1_FLOW)/eco_routed.def \
			--nets $(B1_FLOW)/reports/eco_nets.txt --out $(B1_FLOW)/6_1_fill.def > $(B1_FLOW)/logs/eco_splice.log \
		&& LEF_FILES="$(LEF_FILES)" DEF_IN=$(B1_FLOW)/6_1_fill.def ODB_OUT=$@ \
			$(ROUTER_SCRIPT) flow/def_to_odb.tcl > $(B1_FLOW)/logs/eco_odb.log 2>&1 \
		|| { cat $(B1_FLOW)/logs/eco_splice.log; tail -30 $(B1_FLOW)/logs/eco_odb.log; false; }'
	@grep -hE "^eco:|^eco_route:|^DEF SPLICE" $(B1_FLOW)/logs/eco_edit.log $(B1_FLOW)/logs/eco_route.log \
		$(B1_FLOW)/logs/eco_splice.log

$(B1_FLOW)/6_final.odb: $(B1_FLOW)/6_1_fill.odb flow/route.mk flow/final_report.tcl flow/post_final.tcl \
	flow/clock_report.tcl FORCE
	@$(STAMP) $(B1_FLOW)/final.stamp $(B1_FLOW)/6_1_fill.odb flow/final_report.tcl flow/post_final.tcl \
		flow/clock_report.tcl --settings flow/config.mk --settings flow/route.mk --output $@ -- bash -c '\
		$(call flow_make_in,$(B1_FLOW),flow/route.mk) do-6_final.sdc do-6_report > $(B1_FLOW)/logs/6_final.make.log 2>&1 \
		|| { tail -30 $(B1_FLOW)/logs/6_final.make.log; false; }'

$(B1_FLOW)/6_final.def $(B1_FLOW)/6_final.sdc: $(B1_FLOW)/6_final.odb ;

$(B1_FLOW)/6_final.gds: $(B1_FLOW)/6_final.def FORCE
	@$(STAMP) $(B1_FLOW)/gds.stamp $(B1_FLOW)/6_final.def --settings flow/config.mk --settings flow/route.mk \
		--output $@ -- bash -c '$(call flow_make_in,$(B1_FLOW),flow/route.mk) do-gds > $(B1_FLOW)/logs/6_gds.make.log 2>&1 \
		|| { tail -30 $(B1_FLOW)/logs/6_gds.make.log; false; }'

$(B1_FLOW)/final.def: $(B1_FLOW)/6_final.def
	cp $< $@

$(B1_FLOW)/final.gds: $(B1_FLOW)/6_final.gds
	cp $< $@

$(eval $(call views_of,$(B1_FLOW),$(B1_VIEWS)))

# equivalence of the B1 netlist with the patched RTL, in two proofs: the
# patched RTL against its synthesis, with the register hints of that
# synthesis, and that synthesis against the B1 netlist, whose NONFINITE
# spare flop carries the name of its RTL register. The scan outputs are
# left out of both sides, and each proof must end equivalent.
B1_EQUIV := $(B1)/equiv
B1_EQUIV_LIBS = $(addprefix in/lib/,$(notdir $(SYNTH_LIBS) $(MACRO_LIBS)))

b1-equiv: $(B1_FLOW)/6_final.odb $(B1_SYNTH)/nbu.v $(SYNTH_LIBS)
	@rm -rf $(B1_EQUIV) && mkdir -p $(B1_EQUIV)/in/lib
	cp $(SYNTH_LIBS) $(MACRO_LIBS) $(B1_EQUIV)/in/lib/
	cp -r $(B1_SYNTH)/stages $(B1_EQUIV)/in/stages
	NETLIST_DB=$(B1_FLOW)/6_final.odb NETLIST_OUT=$(B1_EQUIV)/in/net.v NETLIST_REGISTERS=$(B1_FLOW)/reports/eco_registers.txt \
		$(ROUTER_SCRIPT) scripts/write_netlist.tcl > $(B1_EQUIV)/write_netlist.log 2>&1 \
		|| { tail -20 $(B1_EQUIV)/write_netlist.log; false; }
	$(call equiv_reference_of,$(B1_EQUIV),$(B1_SRC)/rtl) > $(B1_EQUIV)/reference.log 2>&1 \
		|| { tail -20 $(B1_EQUIV)/reference.log; false; }
	$(call equiv_netlist_reference_of,$(B1_EQUIV)/in/syn.v,$(B1_SYNTH)/nbu.v) > $(B1_EQUIV)/synthesis.log 2>&1 \
		|| { tail -20 $(B1_EQUIV)/synthesis.log; false; }
	python3 tools/equiv_job.py --reference in/ref.v --netlist in/syn.v --stages in/stages \
		--libs $(B1_EQUIV_LIBS) > $(B1_EQUIV)/job_rtl.yaml
	python3 tools/equiv_job.py --reference in/syn.v --netlist in/net.v --libs $(B1_EQUIV_LIBS) \
		> $(B1_EQUIV)/job_layout.yaml
	@status=0; for proof in rtl layout; do \
		( $(call equiv_job_in,$(B1_EQUIV),job_$$proof.yaml,equiv_$$proof.log) ) || status=1; \
		echo "b1-equiv $$proof: $$(grep -o 'Verdict: [A-Z]*[^:]*' $(B1_EQUIV)/equiv_$$proof.log || echo 'no verdict')"; \
	done; exit $$status

# XOR of the two GDS over every layer, with the verdict on the base layers;
# the wiring of every net against A0; and the spares that B1 takes
b1-xor: $(B1)/xor/xor_report.txt
b1-spares: $(B1)/spare_use.txt $(B1)/spare_map.txt

$(B1)/xor/xor_report.txt: $(FLOW)/final.gds $(B1_FLOW)/final.gds scripts/gds_xor.py
	@mkdir -p $(@D)
	python3 scripts/gds_xor.py $(FLOW)/final.gds $(B1_FLOW)/final.gds --out $(@D) --threads $(THREADS) \
		> $(@D)/xor.log 2>&1; status=$$?; tail -2 $(@D)/xor.log; exit $$status

# every net of B1 keeps the wiring of A0 unless it is the change's own or is
# named in flow/eco_moved_nets.txt with a reason; clock and supply nets keep
# theirs without exception
b1-wiring: $(FLOW)/final.def $(B1_FLOW)/final.def
	@python3 scripts/wiring_check.py --base $(FLOW)/final.def --eco $(B1_FLOW)/final.def \
		--moved flow/eco_moved_nets.txt --report $(B1)/wiring.txt

$(B1)/spare_use.txt: $(FLOW)/6_final.v $(B1_FLOW)/6_final.odb scripts/spare_use.py
	python3 scripts/spare_use.py --base $(FLOW)/6_final.v --eco $(B1_FLOW)/6_final.v --def $(B1_FLOW)/final.def \
		--write-used $(B1)/spares_used.txt > $@; status=$$?; tail -1 $@; exit $$status

$(B1)/spare_map.txt: $(B1)/spare_use.txt scripts/spare_map.py
	python3 scripts/spare_map.py --def $(B1_FLOW)/final.def --used $(B1)/spares_used.txt --out $@

# slack of the paths that B1 touches, A0 against B1, slow corner, func mode
b1-timing: $(B1)/timing_a0.txt $(B1)/timing_b1.txt
	@paste $(B1)/timing_a0.txt $(B1)/timing_b1.txt | awk '{ printf "%-14s A0 setup %8s hold %8s   B1 setup %8s hold %8s\n", $$1, $$2, $$3, $$5, $$6 }'

$(B1)/timing_%.txt: scripts/eco_timing.tcl constraints/func.sdc FORCE
	$(VIEW_ENV) FINAL_DB=$(if $(filter a0,$*),$(FLOW),$(B1_FLOW))/6_final.odb LIB_FILES="$(VIEW_LIBS_slow)" \
		MODE_SDC=constraints/func.sdc ECO_TIMING_OUT=$@ $(ROUTER_SCRIPT) scripts/eco_timing.tcl > $(B1)/timing_$*.log 2>&1 \
		|| { tail -20 $(B1)/timing_$*.log; false; }

b1: b1-final b1-synth b1-views b1-xor b1-spares

# unit test of the B1 quantizer at two and four lanes, on the patched copy
unit-b1: b1-source
	bash tests/unit_b1/run.sh --build build/unit_b1

# Speed grade C0: A0's RTL with the B1 change and C0's own timing changes,
# applied to a copy as B1's is, built at 1.2 GHz in A0's die with A0's pins
# and macro places. A0's constraints are used with the C0 clock period.
C0 := build/c0
export NBU_C0 := $(abspath $(C0))
C0_SRC := $(C0)/src
C0_SDC := $(C0)/constraints
C0_SYNTH := $(C0)/synth
C0_FLOW := $(C0)/flow
C0_VIEWS := $(C0_FLOW)/views
C0_PATCHES := $(B1_PATCHES) $(sort $(wildcard eco/c0_*.patch))
C0_CLOCK := 833.33
C0_SETTINGS := flow/config.mk flow/c0_config.mk
C0_ROUTE_SETTINGS := flow/config.mk flow/route.mk flow/c0_config.mk flow/c0_route.mk

.PHONY: c0-source c0-sdc c0-synth c0-floorplan c0-place c0-cts c0-grt c0-route c0-final c0-views c0 \
	c0-flow-checks c0-pins c0-equiv c0-early c0-timing c0-image c0-ci-flow c0-spares pin-die-bad unit-c0

c0-source: $(C0_SRC)/design.json
c0-sdc: $(C0_SDC)/func.sdc $(C0_SDC)/shift.sdc $(C0_SDC)/flow.sdc
c0-synth: $(C0_SYNTH)/nbu.v

$(C0_SRC)/design.json: design.json $(RTL) $(BENCH_FILES) $(C0_PATCHES) FORCE
	@mkdir -p $(C0)
	@$(STAMP) $(C0)/source.stamp design.json $(RTL) $(BENCH_FILES) $(C0_PATCHES) --word clock=$(C0_CLOCK) \
		--output $@ -- bash -c '\
		rm -rf $(C0_SRC) && mkdir -p $(C0_SRC) && cp -r rtl tb design.json $(C0_SRC)/ \
		&& for patch in $(C0_PATCHES); do patch -d $(C0_SRC) -p1 -s < $$patch || exit 1; done \
		&& python3 scripts/c0_design.py --design $@ --root $(C0_SRC) --sdc $(C0_SDC)/func.sdc --config flow/c0_config.mk'

# A0's constraints with clk at the C0 period; clk_ctl follows as clk divided
# by two, and the shift clocks keep their 10 ns. The layout's constraints get
# C0's own additions at their end.
$(C0_SDC)/flow.sdc: constraints/c0_flow.sdc

$(C0_SDC)/%.sdc: constraints/%.sdc Makefile
	@mkdir -p $(@D)
	@{ echo "# generated by the Makefile from $<$(if $(filter flow,$*), and constraints/c0_flow.sdc), with clk at $(C0_CLOCK) ps"; \
		sed -e 's/^create_clock -name clk -period 1000 /create_clock -name clk -period $(C0_CLOCK) /' $<; \
		$(if $(filter flow,$*),echo; cat constraints/c0_flow.sdc;) } > $@.new
	@want=$$(grep -c '^create_clock -name clk -period 1000 ' $<); \
		got=$$(grep -c '^create_clock -name clk -period $(C0_CLOCK) ' $@.new); \
		if [ "$$want" != "$$got" ]; then echo "c0-sdc: $@: $$got of $$want clock lines changed"; exit 1; fi
	@mv $@.new $@

$(C0_SYNTH)/reset_known.txt: $(C0_SYNTH)/nbu.v ;

$(C0_SYNTH)/nbu.v: $(C0_SRC)/design.json $(C0_SDC)/flow.sdc $(SYNTH_LIBS) FORCE
	@mkdir -p $(C0_SYNTH)
	@$(STAMP) $(C0_SYNTH)/synth.stamp --word LANES=$(LANES) $(RTL) $(C0_PATCHES) tools/synth.tcl $(C0_SDC)/flow.sdc \
		$(SYNTH_LIBS) scripts/reset_known.py --output $@ --output $(C0_SYNTH)/reset_known.txt -- bash -c '\
		$(call synth_copy,$(C0_SYNTH),$(C0_SRC)/rtl,$(C0_SDC)/flow.sdc) \
		&& python3 scripts/cell_count.py $@ > $(C0_SYNTH)/cells.txt \
		&& $(call synth_units_copy,$(C0_SYNTH),$(C0_SRC)/rtl,$(C0_SDC)/flow.sdc) \
		&& python3 scripts/cell_count.py $(C0_SYNTH)/units/nbu.v > $(C0_SYNTH)/cells_by_unit.txt \
		&& python3 scripts/reset_known.py --netlist $@ --lib $(SYNTH_LIBS) --out $(C0_SYNTH)/reset_known.txt'
	@tail -2 $(C0_SYNTH)/cells.txt | head -1

# layout stages as A0's; the pins are placed where A0's pin placement put them
$(eval $(call stage_in,$(C0_FLOW),1_synth,$(C0_SYNTH)/nbu.v $(C0_SDC)/flow.sdc,do-yosys do-1_synth,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),2_1_floorplan,$(C0_FLOW)/1_synth.odb $(C0_FLOW)/1_synth.sdc flow/scan_swap.tcl,\
	do-2_1_floorplan,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),2_2_floorplan_macro,$(C0_FLOW)/2_1_floorplan.odb $(C0_FLOW)/1_synth.sdc flow/macros.tcl,\
	do-2_2_floorplan_macro,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),2_3_floorplan_tapcell,$(C0_FLOW)/2_2_floorplan_macro.odb flow/tapcell.tcl,\
	do-2_3_floorplan_tapcell,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),2_4_floorplan_pdn,$(C0_FLOW)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/spares.tcl,\
	do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),3_1_place_gp_skip_io,$(C0_FLOW)/2_4_floorplan_pdn.odb $(C0_FLOW)/2_floorplan.sdc \
	flow/scan_stitch.tcl $(C0_SYNTH)/reset_known.txt,do-3_1_place_gp_skip_io,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),3_2_place_iop,$(C0_FLOW)/3_1_place_gp_skip_io.odb flow/c0_pins.tcl \
	$(FLOW)/3_2_place_iop.def,do-3_2_place_iop,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),3_3_place_gp,$(C0_FLOW)/3_2_place_iop.odb $(C0_FLOW)/2_floorplan.sdc,\
	do-3_3_place_gp,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),3_4_place_resized,$(C0_FLOW)/3_3_place_gp.odb $(C0_FLOW)/2_floorplan.sdc,\
	do-3_4_place_resized,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),3_5_place_dp,$(C0_FLOW)/3_4_place_resized.odb,\
	do-3_5_place_dp do-3_place do-3_place.sdc,$(C0_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),4_1_cts,$(C0_FLOW)/3_place.odb $(C0_FLOW)/3_place.sdc \
	flow/clock_tree.tcl flow/post_cts.tcl flow/clock_report.tcl $(C0_SDC)/flow.sdc,do-4_1_cts do-4_cts,$(C0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),5_1_grt,$(C0_FLOW)/4_cts.odb $(C0_FLOW)/4_cts.sdc flow/post_grt.tcl flow/clock_report.tcl,\
	do-5_1_grt,$(C0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),5_2_route,$(C0_FLOW)/5_1_grt.odb $(C0_FLOW)/5_1_grt.sdc,do-5_2_route,$(C0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),5_3_fillcell,$(C0_FLOW)/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc,\
	$(C0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(C0_FLOW),6_final,$(C0_FLOW)/5_3_fillcell.odb $(C0_FLOW)/5_route.sdc flow/final_report.tcl \
	flow/post_final.tcl flow/clock_report.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,\
	$(C0_ROUTE_SETTINGS),own-def))

$(C0_FLOW)/2_floorplan.sdc: $(C0_FLOW)/2_4_floorplan_pdn.odb ;
$(C0_FLOW)/3_place.odb: $(C0_FLOW)/3_5_place_dp.odb ;
$(C0_FLOW)/4_cts.odb: $(C0_FLOW)/4_1_cts.odb ;
$(C0_FLOW)/5_route.sdc: $(C0_FLOW)/5_3_fillcell.odb ;
$(C0_FLOW)/6_final.def: $(C0_FLOW)/6_final.odb ;
$(C0_FLOW)/%.sdc: $(C0_FLOW)/%.odb ;

c0-floorplan: $(C0_FLOW)/2_4_floorplan_pdn.odb
c0-place: $(C0_FLOW)/3_5_place_dp.odb
c0-cts: $(C0_FLOW)/4_1_cts.odb
c0-grt: $(C0_FLOW)/5_1_grt.odb
c0-route: $(C0_FLOW)/6_final.odb

$(C0_FLOW)/6_final.gds: $(C0_FLOW)/6_final.def FORCE
	@$(STAMP) $(C0_FLOW)/stamps/6_final_gds $(C0_FLOW)/6_final.def $(foreach file,$(C0_ROUTE_SETTINGS),--settings $(file)) \
		--output $@ -- bash -c '$(call flow_make_in,$(C0_FLOW),flow/c0_route.mk) do-gds > $(C0_FLOW)/logs/6_gds.make.log 2>&1 \
			|| { tail -30 $(C0_FLOW)/logs/6_gds.make.log; false; }'

$(C0_FLOW)/final.def: $(C0_FLOW)/6_final.def
	cp $< $@

$(C0_FLOW)/final.gds: $(C0_FLOW)/6_final.gds
	cp $< $@

c0-final: $(C0_FLOW)/final.def $(C0_FLOW)/final.gds

$(eval $(call views_of,$(C0_FLOW),$(C0_VIEWS),$(C0_SDC)))

c0-views: $(C0_VIEWS)/all

# the spare map that a metal-only change of C0 starts from
c0-spares: $(C0)/spare_map.txt

$(C0)/spare_map.txt: $(C0_FLOW)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $(C0_FLOW)/final.def --out $@

c0: c0-final c0-views c0-spares

# placed checks of C0: its constraints on the placed database, the floorplan
# and scan targets, and its die, pins and macro places against A0's
C0_PLACED := $(C0_FLOW)/3_5_place_dp.odb
C0_PLACED_DEF := $(C0_FLOW)/3_5_place_dp.def
C0_CHECKS := $(C0_FLOW)/checks
C0_CHECK_ENV = PLACED_DB=$(C0_PLACED) LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

c0-flow-checks: c0-place c0-sdc $(SYNTH_LIBS)
	@mkdir -p $(C0_CHECKS)
	@for mode in func shift flow; do \
		$(C0_CHECK_ENV) SDC=$(C0_SDC)/$$mode.sdc \
			$(ROUTER_SCRIPT) scripts/check_constraints.tcl > $(C0_CHECKS)/constraints_$$mode.log 2>&1 \
			|| { grep -E "^FAIL|rror" $(C0_CHECKS)/constraints_$$mode.log | head -20; exit 1; }; \
		tail -1 $(C0_CHECKS)/constraints_$$mode.log; \
	done
	@$(C0_CHECK_ENV) $(ROUTER_SCRIPT) scripts/check_layout.tcl > $(C0_CHECKS)/layout.log 2>&1 \
		|| { grep -E "^FAIL|rror" $(C0_CHECKS)/layout.log | head -20; exit 1; }
	@tail -1 $(C0_CHECKS)/layout.log
	python3 scripts/check_floorplan.py --def $(C0_PLACED_DEF) --config flow/config.mk \
		--netlist $(C0_SYNTH)/nbu.v

# C0's die, pins and macro places against A0's placed database; on the routed
# C0 once it exists
C0_PIN_DEF = $(if $(wildcard $(C0_FLOW)/final.def),$(C0_FLOW)/final.def,$(C0_PLACED_DEF))

c0-pins: c0-place
	@python3 scripts/pin_die_check.py --base $(FLOW)/3_5_place_dp.def --candidate $(C0_PIN_DEF) \
		--report $(C0)/pin_die.txt

# equivalence of C0's placed netlist with the patched RTL
C0_EQUIV := $(C0)/equiv

c0-equiv: c0-place $(SYNTH_LIBS)
	@rm -rf $(C0_EQUIV) && mkdir -p $(C0_EQUIV)/in/lib
	cp $(SYNTH_LIBS) $(MACRO_LIBS) $(C0_EQUIV)/in/lib/
	cp -r $(C0_SYNTH)/stages $(C0_EQUIV)/in/stages
	NETLIST_DB=$(C0_PLACED) NETLIST_OUT=$(C0_EQUIV)/in/net.v \
		$(ROUTER_SCRIPT) scripts/write_netlist.tcl > $(C0_EQUIV)/write_netlist.log 2>&1
	$(call equiv_reference_of,$(C0_EQUIV),$(C0_SRC)/rtl) > $(C0_EQUIV)/reference.log 2>&1 \
		|| { tail -20 $(C0_EQUIV)/reference.log; false; }
	python3 tools/equiv_job.py --netlist in/net.v --reference in/ref.v --stages in/stages \
		--libs $(addprefix in/lib/,$(notdir $(SYNTH_LIBS) $(MACRO_LIBS))) > $(C0_EQUIV)/job.yaml
	@( $(call equiv_command_in,$(C0_EQUIV)) ); status=$$?; tail -5 $(C0_EQUIV)/equiv.log; exit $$status

# bad inputs of the pin and die check, on A0's placed DEF
pin-die-bad: place
	@bash tests/pin_die/run.sh --def $(FLOW)/3_5_place_dp.def

c0-early: c0-place
	signoff run signoff/nbu_c0.toml -j $(THREADS) --early $(C0_PLACED_DEF) --out $(C0_FLOW)/early

# placed timing of C0 at the slow corner, by unit, as for A0
C0_OPENSTA_ENV = PLACED_DEF=$(C0_PLACED_DEF) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

c0-timing: c0-place c0-sdc $(SYNTH_LIBS)
	@mkdir -p $(C0_FLOW)/timing
	@for mode in func shift; do \
		$(C0_OPENSTA_ENV) SDC=$(C0_SDC)/$$mode.sdc REPORT_DIR=$(C0_FLOW)/timing/$$mode \
			openroad -exit -no_init -threads $(THREADS) scripts/report_timing.tcl > $(C0_FLOW)/timing/$$mode.log 2>&1 \
			|| { tail -30 $(C0_FLOW)/timing/$$mode.log; exit 1; }; \
		python3 scripts/paths_by_unit.py $(C0_FLOW)/timing/$$mode | tee $(C0_FLOW)/timing/$$mode/by_unit.txt; \
	done

c0-ci-flow: c0-synth c0-place c0-flow-checks c0-pins c0-equiv c0-early

c0-image: $(C0_FLOW)/final.png

$(C0_FLOW)/final.png: $(C0_FLOW)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" IMAGE_DEF=$(C0_FLOW)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=800 \
		openroad -exit -no_init -threads $(THREADS) scripts/layout_image.tcl > $(C0_FLOW)/logs/image.log 2>&1 \
		|| { tail -20 $(C0_FLOW)/logs/image.log; false; }

# unit test of the B1 quantizer on the C0 copy
unit-c0: c0-source
	RTL_DIR=$(abspath $(C0_SRC))/rtl bash tests/unit_b1/run.sh --build build/unit_c0

# Low-power stepping D0: A0's RTL with the B1 change and D0's power changes,
# applied to a copy as C0's are, built at 1.0 GHz with A0's constraints in
# A0's die with A0's pins and macro places. Every memory is clocked through
# its own gate, and D0's clock steps keep it behind that gate.
D0 := build/d0
export NBU_D0 := $(abspath $(D0))
D0_SRC := $(D0)/src
D0_SYNTH := $(D0)/synth
D0_FLOW := $(D0)/flow
D0_VIEWS := $(D0_FLOW)/views
D0_PATCHES := $(B1_PATCHES) $(sort $(wildcard eco/d0_*.patch))
D0_SETTINGS := flow/config.mk flow/d0_config.mk
D0_ROUTE_SETTINGS := flow/config.mk flow/route.mk flow/d0_config.mk flow/d0_route.mk

.PHONY: d0-source d0-synth d0-floorplan d0-place d0-cts d0-grt d0-route d0-final d0-views d0 \
	d0-flow-checks d0-pins d0-equiv d0-early d0-timing d0-image d0-ci-flow d0-spares unit-d0

d0-source: $(D0_SRC)/design.json
d0-synth: $(D0_SYNTH)/nbu.v

$(D0_SRC)/design.json: design.json $(RTL) $(BENCH_FILES) $(D0_PATCHES) FORCE
	@mkdir -p $(D0)
	@$(STAMP) $(D0)/source.stamp design.json $(RTL) $(BENCH_FILES) $(D0_PATCHES) \
		--output $@ -- bash -c '\
		rm -rf $(D0_SRC) && mkdir -p $(D0_SRC) && cp -r rtl tb design.json $(D0_SRC)/ \
		&& for patch in $(D0_PATCHES); do patch -d $(D0_SRC) -p1 -s < $$patch || exit 1; done \
		&& python3 scripts/c0_design.py --design $@ --root $(D0_SRC) --sdc constraints/func.sdc \
			--config flow/d0_config.mk --periods clk=1.0,clk_ctl=2.0'

$(D0_SYNTH)/reset_known.txt: $(D0_SYNTH)/nbu.v ;

$(D0_SYNTH)/nbu.v: $(D0_SRC)/design.json constraints/flow.sdc $(SYNTH_LIBS) FORCE
	@mkdir -p $(D0_SYNTH)
	@$(STAMP) $(D0_SYNTH)/synth.stamp --word LANES=$(LANES) $(RTL) $(D0_PATCHES) tools/synth.tcl constraints/flow.sdc \
		$(SYNTH_LIBS) scripts/reset_known.py --output $@ --output $(D0_SYNTH)/reset_known.txt -- bash -c '\
		$(call synth_copy,$(D0_SYNTH),$(D0_SRC)/rtl) \
		&& python3 scripts/cell_count.py $@ > $(D0_SYNTH)/cells.txt \
		&& $(call synth_units_copy,$(D0_SYNTH),$(D0_SRC)/rtl) \
		&& python3 scripts/cell_count.py $(D0_SYNTH)/units/nbu.v > $(D0_SYNTH)/cells_by_unit.txt \
		&& python3 scripts/reset_known.py --netlist $@ --lib $(SYNTH_LIBS) --out $(D0_SYNTH)/reset_known.txt'
	@tail -2 $(D0_SYNTH)/cells.txt | head -1

# layout stages as A0's, but for the clock steps
$(eval $(call stage_in,$(D0_FLOW),1_synth,$(D0_SYNTH)/nbu.v constraints/flow.sdc,do-yosys do-1_synth,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),2_1_floorplan,$(D0_FLOW)/1_synth.odb $(D0_FLOW)/1_synth.sdc flow/scan_swap.tcl,\
	do-2_1_floorplan,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),2_2_floorplan_macro,$(D0_FLOW)/2_1_floorplan.odb $(D0_FLOW)/1_synth.sdc flow/macros.tcl,\
	do-2_2_floorplan_macro,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),2_3_floorplan_tapcell,$(D0_FLOW)/2_2_floorplan_macro.odb flow/tapcell.tcl,\
	do-2_3_floorplan_tapcell,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),2_4_floorplan_pdn,$(D0_FLOW)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/spares.tcl,\
	do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),3_1_place_gp_skip_io,$(D0_FLOW)/2_4_floorplan_pdn.odb $(D0_FLOW)/2_floorplan.sdc \
	flow/scan_stitch.tcl $(D0_SYNTH)/reset_known.txt,do-3_1_place_gp_skip_io,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),3_2_place_iop,$(D0_FLOW)/3_1_place_gp_skip_io.odb flow/c0_pins.tcl \
	$(FLOW)/3_2_place_iop.def,do-3_2_place_iop,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),3_3_place_gp,$(D0_FLOW)/3_2_place_iop.odb $(D0_FLOW)/2_floorplan.sdc,\
	do-3_3_place_gp,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),3_4_place_resized,$(D0_FLOW)/3_3_place_gp.odb $(D0_FLOW)/2_floorplan.sdc,\
	do-3_4_place_resized,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),3_5_place_dp,$(D0_FLOW)/3_4_place_resized.odb,\
	do-3_5_place_dp do-3_place do-3_place.sdc,$(D0_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),4_1_cts,$(D0_FLOW)/3_place.odb $(D0_FLOW)/3_place.sdc \
	flow/d0_clock_tree.tcl flow/d0_post_cts.tcl flow/clock_report.tcl constraints/flow.sdc,do-4_1_cts do-4_cts,\
	$(D0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),5_1_grt,$(D0_FLOW)/4_cts.odb $(D0_FLOW)/4_cts.sdc flow/post_grt.tcl flow/clock_report.tcl,\
	do-5_1_grt,$(D0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),5_2_route,$(D0_FLOW)/5_1_grt.odb $(D0_FLOW)/5_1_grt.sdc,do-5_2_route,$(D0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),5_3_fillcell,$(D0_FLOW)/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc,\
	$(D0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(D0_FLOW),6_final,$(D0_FLOW)/5_3_fillcell.odb $(D0_FLOW)/5_route.sdc flow/final_report.tcl \
	flow/post_final.tcl flow/clock_report.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,\
	$(D0_ROUTE_SETTINGS),own-def))

$(D0_FLOW)/2_floorplan.sdc: $(D0_FLOW)/2_4_floorplan_pdn.odb ;
$(D0_FLOW)/3_place.odb: $(D0_FLOW)/3_5_place_dp.odb ;
$(D0_FLOW)/4_cts.odb: $(D0_FLOW)/4_1_cts.odb ;
$(D0_FLOW)/5_route.sdc: $(D0_FLOW)/5_3_fillcell.odb ;
$(D0_FLOW)/6_final.def: $(D0_FLOW)/6_final.odb ;
$(D0_FLOW)/%.sdc: $(D0_FLOW)/%.odb ;

d0-floorplan: $(D0_FLOW)/2_4_floorplan_pdn.odb
d0-place: $(D0_FLOW)/3_5_place_dp.odb
d0-cts: $(D0_FLOW)/4_1_cts.odb
d0-grt: $(D0_FLOW)/5_1_grt.odb
d0-route: $(D0_FLOW)/6_final.odb

$(D0_FLOW)/6_final.gds: $(D0_FLOW)/6_final.def FORCE
	@$(STAMP) $(D0_FLOW)/stamps/6_final_gds $(D0_FLOW)/6_final.def $(foreach file,$(D0_ROUTE_SETTINGS),--settings $(file)) \
		--output $@ -- bash -c '$(call flow_make_in,$(D0_FLOW),flow/d0_route.mk) do-gds > $(D0_FLOW)/logs/6_gds.make.log 2>&1 \
			|| { tail -30 $(D0_FLOW)/logs/6_gds.make.log; false; }'

$(D0_FLOW)/final.def: $(D0_FLOW)/6_final.def
	cp $< $@

$(D0_FLOW)/final.gds: $(D0_FLOW)/6_final.gds
	cp $< $@

d0-final: $(D0_FLOW)/final.def $(D0_FLOW)/final.gds

$(eval $(call views_of,$(D0_FLOW),$(D0_VIEWS)))

d0-views: $(D0_VIEWS)/all

# the spare map that a metal-only change of D0 starts from
d0-spares: $(D0)/spare_map.txt

$(D0)/spare_map.txt: $(D0_FLOW)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $(D0_FLOW)/final.def --out $@

d0: d0-final d0-views d0-spares

# placed checks of D0, as C0's
D0_PLACED := $(D0_FLOW)/3_5_place_dp.odb
D0_PLACED_DEF := $(D0_FLOW)/3_5_place_dp.def
D0_CHECKS := $(D0_FLOW)/checks
D0_CHECK_ENV = PLACED_DB=$(D0_PLACED) LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

d0-flow-checks: d0-place $(SYNTH_LIBS)
	@mkdir -p $(D0_CHECKS)
	@for mode in func shift flow; do \
		$(D0_CHECK_ENV) SDC=constraints/$$mode.sdc \
			$(ROUTER_SCRIPT) scripts/check_constraints.tcl > $(D0_CHECKS)/constraints_$$mode.log 2>&1 \
			|| { grep -E "^FAIL|rror" $(D0_CHECKS)/constraints_$$mode.log | head -20; exit 1; }; \
		tail -1 $(D0_CHECKS)/constraints_$$mode.log; \
	done
	@$(D0_CHECK_ENV) $(ROUTER_SCRIPT) scripts/check_layout.tcl > $(D0_CHECKS)/layout.log 2>&1 \
		|| { grep -E "^FAIL|rror" $(D0_CHECKS)/layout.log | head -20; exit 1; }
	@tail -1 $(D0_CHECKS)/layout.log
	python3 scripts/check_floorplan.py --def $(D0_PLACED_DEF) --config flow/config.mk \
		--netlist $(D0_SYNTH)/nbu.v

D0_PIN_DEF = $(if $(wildcard $(D0_FLOW)/final.def),$(D0_FLOW)/final.def,$(D0_PLACED_DEF))

d0-pins: d0-place
	@python3 scripts/pin_die_check.py --base $(FLOW)/3_5_place_dp.def --candidate $(D0_PIN_DEF) \
		--report $(D0)/pin_die.txt

# equivalence of D0's placed netlist with the patched RTL
D0_EQUIV := $(D0)/equiv

d0-equiv: d0-place $(SYNTH_LIBS)
	@rm -rf $(D0_EQUIV) && mkdir -p $(D0_EQUIV)/in/lib
	cp $(SYNTH_LIBS) $(MACRO_LIBS) $(D0_EQUIV)/in/lib/
	cp -r $(D0_SYNTH)/stages $(D0_EQUIV)/in/stages
	NETLIST_DB=$(D0_PLACED) NETLIST_OUT=$(D0_EQUIV)/in/net.v \
		$(ROUTER_SCRIPT) scripts/write_netlist.tcl > $(D0_EQUIV)/write_netlist.log 2>&1
	$(call equiv_reference_of,$(D0_EQUIV),$(D0_SRC)/rtl) > $(D0_EQUIV)/reference.log 2>&1 \
		|| { tail -20 $(D0_EQUIV)/reference.log; false; }
	python3 tools/equiv_job.py --netlist in/net.v --reference in/ref.v --stages in/stages \
		--libs $(addprefix in/lib/,$(notdir $(SYNTH_LIBS) $(MACRO_LIBS))) > $(D0_EQUIV)/job.yaml
	@( $(call equiv_command_in,$(D0_EQUIV)) ); status=$$?; tail -5 $(D0_EQUIV)/equiv.log; exit $$status

d0-early: d0-place
	signoff run signoff/nbu_d0.toml -j $(THREADS) --early $(D0_PLACED_DEF) --out $(D0_FLOW)/early

D0_OPENSTA_ENV = PLACED_DEF=$(D0_PLACED_DEF) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

d0-timing: d0-place $(SYNTH_LIBS)
	@mkdir -p $(D0_FLOW)/timing
	@for mode in func shift; do \
		$(D0_OPENSTA_ENV) SDC=constraints/$$mode.sdc REPORT_DIR=$(D0_FLOW)/timing/$$mode \
			openroad -exit -no_init -threads $(THREADS) scripts/report_timing.tcl > $(D0_FLOW)/timing/$$mode.log 2>&1 \
			|| { tail -30 $(D0_FLOW)/timing/$$mode.log; exit 1; }; \
		python3 scripts/paths_by_unit.py $(D0_FLOW)/timing/$$mode | tee $(D0_FLOW)/timing/$$mode/by_unit.txt; \
	done

d0-ci-flow: d0-synth d0-place d0-flow-checks d0-pins d0-equiv d0-early

# the picture marks each memory's clock gate and the buffer at its clock pin
MEMORY_CLOCK_CELLS := *u_macro_gate.u_icg memory_clock_buffer_*

d0-image: $(D0_FLOW)/final.png

$(D0_FLOW)/final.png: $(D0_FLOW)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" IMAGE_DEF=$(D0_FLOW)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=800 \
		IMAGE_MARK="$(MEMORY_CLOCK_CELLS)" IMAGE_MARK_LABEL="memory clock gates and buffers" \
		openroad -exit -no_init -threads $(THREADS) scripts/layout_image.tcl > $(D0_FLOW)/logs/image.log 2>&1 \
		|| { tail -20 $(D0_FLOW)/logs/image.log; false; }

# unit test of the B1 quantizer on the D0 copy
unit-d0: d0-source
	RTL_DIR=$(abspath $(D0_SRC))/rtl bash tests/unit_b1/run.sh --build build/unit_d0

# Area derivative E0: D0's RTL and netlist, unchanged, at 1.0 GHz in a
# smaller outline, with A0's macro row and channels, the history pair out of
# the band's middle, and A0's pins scaled to the new edges. Its copy of the
# source is D0's with its own design.json, and its layout its own, so that
# D0's results stay as they are.
E0 := build/e0
export NBU_E0 := $(abspath $(E0))
E0_SRC := $(E0)/src
E0_SYNTH := $(D0_SYNTH)
E0_FLOW := $(E0)/flow
E0_VIEWS := $(E0_FLOW)/views
E0_SETTINGS := flow/config.mk flow/e0_config.mk
E0_ROUTE_SETTINGS := flow/config.mk flow/route.mk flow/e0_config.mk flow/e0_route.mk

.PHONY: e0-source e0-floorplan e0-place e0-cts e0-grt e0-route e0-final e0-views e0 \
	e0-flow-checks e0-pins e0-equiv e0-early e0-timing e0-image e0-ci-flow e0-spares

e0-source: $(E0_SRC)/design.json

$(E0_SRC)/design.json: design.json $(RTL) $(BENCH_FILES) $(D0_PATCHES) FORCE
	@mkdir -p $(E0)
	@$(STAMP) $(E0)/source.stamp design.json $(RTL) $(BENCH_FILES) $(D0_PATCHES) \
		--output $@ -- bash -c '\
		rm -rf $(E0_SRC) && mkdir -p $(E0_SRC) && cp -r rtl tb design.json $(E0_SRC)/ \
		&& for patch in $(D0_PATCHES); do patch -d $(E0_SRC) -p1 -s < $$patch || exit 1; done \
		&& python3 scripts/c0_design.py --design $@ --root $(E0_SRC) --sdc constraints/func.sdc \
			--config flow/e0_config.mk --periods clk=1.0,clk_ctl=2.0'

# layout stages as D0's, on E0's floorplan and pins
$(eval $(call stage_in,$(E0_FLOW),1_synth,$(E0_SYNTH)/nbu.v constraints/flow.sdc,do-yosys do-1_synth,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),2_1_floorplan,$(E0_FLOW)/1_synth.odb $(E0_FLOW)/1_synth.sdc flow/scan_swap.tcl,\
	do-2_1_floorplan,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),2_2_floorplan_macro,$(E0_FLOW)/2_1_floorplan.odb $(E0_FLOW)/1_synth.sdc flow/e0_macros.tcl,\
	do-2_2_floorplan_macro,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),2_3_floorplan_tapcell,$(E0_FLOW)/2_2_floorplan_macro.odb flow/tapcell.tcl,\
	do-2_3_floorplan_tapcell,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),2_4_floorplan_pdn,$(E0_FLOW)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/spares.tcl,\
	do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),3_1_place_gp_skip_io,$(E0_FLOW)/2_4_floorplan_pdn.odb $(E0_FLOW)/2_floorplan.sdc \
	flow/scan_stitch.tcl $(E0_SYNTH)/reset_known.txt,do-3_1_place_gp_skip_io,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),3_2_place_iop,$(E0_FLOW)/3_1_place_gp_skip_io.odb flow/e0_pins.tcl \
	$(FLOW)/3_2_place_iop.def,do-3_2_place_iop,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),3_3_place_gp,$(E0_FLOW)/3_2_place_iop.odb $(E0_FLOW)/2_floorplan.sdc,\
	do-3_3_place_gp,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),3_4_place_resized,$(E0_FLOW)/3_3_place_gp.odb $(E0_FLOW)/2_floorplan.sdc,\
	do-3_4_place_resized,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),3_5_place_dp,$(E0_FLOW)/3_4_place_resized.odb,\
	do-3_5_place_dp do-3_place do-3_place.sdc,$(E0_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),4_1_cts,$(E0_FLOW)/3_place.odb $(E0_FLOW)/3_place.sdc \
	flow/d0_clock_tree.tcl flow/d0_post_cts.tcl flow/e0_post_cts.tcl flow/clock_report.tcl constraints/flow.sdc,do-4_1_cts do-4_cts,\
	$(E0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),5_1_grt,$(E0_FLOW)/4_cts.odb $(E0_FLOW)/4_cts.sdc flow/post_grt.tcl flow/clock_report.tcl,\
	do-5_1_grt,$(E0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),5_2_route,$(E0_FLOW)/5_1_grt.odb $(E0_FLOW)/5_1_grt.sdc,do-5_2_route,$(E0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),5_3_fillcell,$(E0_FLOW)/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc,\
	$(E0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(E0_FLOW),6_final,$(E0_FLOW)/5_3_fillcell.odb $(E0_FLOW)/5_route.sdc flow/final_report.tcl \
	flow/post_final.tcl flow/clock_report.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,\
	$(E0_ROUTE_SETTINGS),own-def))

$(E0_FLOW)/2_floorplan.sdc: $(E0_FLOW)/2_4_floorplan_pdn.odb ;
$(E0_FLOW)/3_place.odb: $(E0_FLOW)/3_5_place_dp.odb ;
$(E0_FLOW)/4_cts.odb: $(E0_FLOW)/4_1_cts.odb ;
$(E0_FLOW)/5_route.sdc: $(E0_FLOW)/5_3_fillcell.odb ;
$(E0_FLOW)/6_final.def: $(E0_FLOW)/6_final.odb ;
$(E0_FLOW)/%.sdc: $(E0_FLOW)/%.odb ;

e0-floorplan: $(E0_FLOW)/2_4_floorplan_pdn.odb
e0-place: $(E0_FLOW)/3_5_place_dp.odb
e0-cts: $(E0_FLOW)/4_1_cts.odb
e0-grt: $(E0_FLOW)/5_1_grt.odb
e0-route: $(E0_FLOW)/6_final.odb

$(E0_FLOW)/6_final.gds: $(E0_FLOW)/6_final.def FORCE
	@$(STAMP) $(E0_FLOW)/stamps/6_final_gds $(E0_FLOW)/6_final.def $(foreach file,$(E0_ROUTE_SETTINGS),--settings $(file)) \
		--output $@ -- bash -c '$(call flow_make_in,$(E0_FLOW),flow/e0_route.mk) do-gds > $(E0_FLOW)/logs/6_gds.make.log 2>&1 \
			|| { tail -30 $(E0_FLOW)/logs/6_gds.make.log; false; }'

$(E0_FLOW)/final.def: $(E0_FLOW)/6_final.def
	cp $< $@

$(E0_FLOW)/final.gds: $(E0_FLOW)/6_final.gds
	cp $< $@

e0-final: $(E0_FLOW)/final.def $(E0_FLOW)/final.gds

$(eval $(call views_of,$(E0_FLOW),$(E0_VIEWS)))

e0-views: $(E0_VIEWS)/all

# the spare map that a metal-only change of E0 starts from
e0-spares: $(E0)/spare_map.txt

$(E0)/spare_map.txt: $(E0_FLOW)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $(E0_FLOW)/final.def --out $@

# the hand-off of E0: GDS and DEF, views, spare map and layout picture, with
# its copy of the source, whose design.json the sign-off command reads
e0: e0-source e0-final e0-views e0-spares e0-image

# placed checks of E0, as D0's, with E0's outline
E0_PLACED := $(E0_FLOW)/3_5_place_dp.odb
E0_PLACED_DEF := $(E0_FLOW)/3_5_place_dp.def
E0_CHECKS := $(E0_FLOW)/checks
# E0's outline: die at most 39,800 um2, core between 1.5:1 and 2.2:1, and
# 68.2% planned at the first placement
E0_OUTLINE := --utilization 66,72 --aspect 1.5,2.2 --die-max 39800 --targets 68.2%,2.05
E0_CHECK_ENV = PLACED_DB=$(E0_PLACED) LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

e0-flow-checks: e0-place $(SYNTH_LIBS)
	@mkdir -p $(E0_CHECKS)
	@for mode in func shift flow; do \
		$(E0_CHECK_ENV) SDC=constraints/$$mode.sdc \
			$(ROUTER_SCRIPT) scripts/check_constraints.tcl > $(E0_CHECKS)/constraints_$$mode.log 2>&1 \
			|| { grep -E "^FAIL|rror" $(E0_CHECKS)/constraints_$$mode.log | head -20; exit 1; }; \
		tail -1 $(E0_CHECKS)/constraints_$$mode.log; \
	done
	@$(E0_CHECK_ENV) $(ROUTER_SCRIPT) scripts/check_layout.tcl > $(E0_CHECKS)/layout.log 2>&1 \
		|| { grep -E "^FAIL|rror" $(E0_CHECKS)/layout.log | head -20; exit 1; }
	@tail -1 $(E0_CHECKS)/layout.log
	python3 scripts/check_floorplan.py --def $(E0_PLACED_DEF) --config flow/e0_config.mk \
		--netlist $(E0_SYNTH)/nbu.v $(E0_OUTLINE)

E0_PIN_DEF = $(if $(wildcard $(E0_FLOW)/final.def),$(E0_FLOW)/final.def,$(E0_PLACED_DEF))

# E0's pins on A0's edges in A0's order, with A0's layers and shapes
e0-pins: e0-place
	@python3 scripts/pin_order_check.py --base $(FLOW)/3_5_place_dp.def --candidate $(E0_PIN_DEF) \
		--report $(E0)/pin_order.txt

# its bad inputs: two west pins swapped, and one east pin moved to the west
# edge, each in a copy of E0's DEF; each must fail
.PHONY: e0-pins-bad
e0-pins-bad: e0-place
	@mkdir -p build/own-bad/pin_order
	@for kind in swap edge; do \
		python3 tests/cases/pin_order/bad_pins.py $$kind $(E0_PIN_DEF) build/own-bad/pin_order/$$kind.def || exit 1; \
		python3 scripts/pin_order_check.py --base $(FLOW)/3_5_place_dp.def \
			--candidate build/own-bad/pin_order/$$kind.def > build/own-bad/pin_order/$$kind.log; status=$$?; \
		if [ $$status -ne 1 ] || ! grep -q "^pin order: FAIL" build/own-bad/pin_order/$$kind.log; then \
			echo "e0-pins-bad: MISS, the $$kind case gave exit $$status"; cat build/own-bad/pin_order/$$kind.log; exit 1; fi; \
	done; echo "e0-pins-bad: PASS, the swapped and the moved pin each failed the check"

# equivalence of E0's placed netlist with D0's patched RTL
E0_EQUIV := $(E0)/equiv

e0-equiv: e0-place $(SYNTH_LIBS)
	@rm -rf $(E0_EQUIV) && mkdir -p $(E0_EQUIV)/in/lib
	cp $(SYNTH_LIBS) $(MACRO_LIBS) $(E0_EQUIV)/in/lib/
	cp -r $(E0_SYNTH)/stages $(E0_EQUIV)/in/stages
	NETLIST_DB=$(E0_PLACED) NETLIST_OUT=$(E0_EQUIV)/in/net.v \
		$(ROUTER_SCRIPT) scripts/write_netlist.tcl > $(E0_EQUIV)/write_netlist.log 2>&1
	$(call equiv_reference_of,$(E0_EQUIV),$(E0_SRC)/rtl) > $(E0_EQUIV)/reference.log 2>&1 \
		|| { tail -20 $(E0_EQUIV)/reference.log; false; }
	python3 tools/equiv_job.py --netlist in/net.v --reference in/ref.v --stages in/stages \
		--libs $(addprefix in/lib/,$(notdir $(SYNTH_LIBS) $(MACRO_LIBS))) > $(E0_EQUIV)/job.yaml
	@( $(call equiv_command_in,$(E0_EQUIV)) ); status=$$?; tail -5 $(E0_EQUIV)/equiv.log; exit $$status

e0-early: e0-place
	signoff run signoff/nbu_e0.toml -j $(THREADS) --early $(E0_PLACED_DEF) --out $(E0_FLOW)/early

E0_OPENSTA_ENV = PLACED_DEF=$(E0_PLACED_DEF) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

e0-timing: e0-place $(SYNTH_LIBS)
	@mkdir -p $(E0_FLOW)/timing
	@for mode in func shift; do \
		$(E0_OPENSTA_ENV) SDC=constraints/$$mode.sdc REPORT_DIR=$(E0_FLOW)/timing/$$mode \
			openroad -exit -no_init -threads $(THREADS) scripts/report_timing.tcl > $(E0_FLOW)/timing/$$mode.log 2>&1 \
			|| { tail -30 $(E0_FLOW)/timing/$$mode.log; exit 1; }; \
		python3 scripts/paths_by_unit.py $(E0_FLOW)/timing/$$mode | tee $(E0_FLOW)/timing/$$mode/by_unit.txt; \
	done

e0-ci-flow: d0-synth e0-place e0-flow-checks e0-pins e0-equiv e0-early

e0-image: $(E0_FLOW)/final.png

$(E0_FLOW)/final.png: $(E0_FLOW)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" IMAGE_DEF=$(E0_FLOW)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=800 \
		IMAGE_MARK="$(MEMORY_CLOCK_CELLS)" IMAGE_MARK_LABEL="memory clock gates and buffers" \
		openroad -exit -no_init -threads $(THREADS) scripts/layout_image.tcl > $(E0_FLOW)/logs/image.log 2>&1 \
		|| { tail -20 $(E0_FLOW)/logs/image.log; false; }

# Memory derivative F0: D0's RTL with the accumulator on four 256x256
# memories (eco/f0_*.patch), applied to a copy as D0's patches are, built at
# 1.0 GHz in E0's die with E0's pins. Its constraints are A0's with the
# 256x256 in the memories' derate list, and its memories its own, so that
# A0 to E0 stay as they are.
F0 := build/f0
export NBU_F0 := $(abspath $(F0))
F0_SRC := $(F0)/src
F0_SDC := $(F0)/constraints
F0_SYNTH := $(F0)/synth
F0_FLOW := $(F0)/flow
F0_VIEWS := $(F0_FLOW)/views
F0_PATCHES := $(D0_PATCHES) $(sort $(wildcard eco/f0_*.patch))
F0_MACROS := fakeram_256x64 fakeram7_256x256 fakeram7_256x32
F0_MACRO_LIBS := $(addprefix $(MACRO_LIB_DIR)/,$(addsuffix .lib,$(F0_MACROS)))
F0_LEF_FILES := $(filter-out $(LEF_DIR)/fakeram%,$(LEF_FILES)) $(addprefix $(LEF_DIR)/,$(addsuffix .lef,$(F0_MACROS)))
F0_SETTINGS := flow/config.mk flow/f0_config.mk
F0_ROUTE_SETTINGS := flow/config.mk flow/route.mk flow/f0_config.mk flow/f0_route.mk
comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: f0-source f0-sdc f0-synth f0-floorplan f0-place f0-cts f0-grt f0-route f0-final f0-views f0 \
	f0-flow-checks f0-pins f0-pins-bad f0-equiv f0-early f0-timing f0-image f0-congestion f0-ci-flow f0-spares

f0-source: $(F0_SRC)/design.json
f0-sdc: $(F0_SDC)/func.sdc $(F0_SDC)/shift.sdc $(F0_SDC)/flow.sdc
f0-synth: $(F0_SYNTH)/nbu.v

$(F0_SRC)/design.json: design.json $(RTL) $(BENCH_FILES) $(F0_PATCHES) FORCE
	@mkdir -p $(F0)
	@$(STAMP) $(F0)/source.stamp design.json $(RTL) $(BENCH_FILES) $(F0_PATCHES) \
		--output $@ -- bash -c '\
		rm -rf $(F0_SRC) && mkdir -p $(F0_SRC) && cp -r rtl tb design.json $(F0_SRC)/ \
		&& for patch in $(F0_PATCHES); do patch -d $(F0_SRC) -p1 -s < $$patch || exit 1; done \
		&& python3 scripts/c0_design.py --design $@ --root $(F0_SRC) --sdc $(F0_SDC)/func.sdc \
			--config flow/f0_config.mk --periods clk=1.0,clk_ctl=2.0 --macros $(subst $(space),$(comma),$(F0_MACROS))'

# A0's constraints with the 256x256 in place of the 256x128 in the list of
# memories that take the 10% derate; every other line as A0's. The layout's
# constraints get F0's own additions at their end.
$(F0_SDC)/flow.sdc: constraints/f0_flow.sdc

$(F0_SDC)/%.sdc: constraints/%.sdc Makefile
	@mkdir -p $(@D)
	@{ echo "# generated by the Makefile from $<$(if $(filter flow,$*), and constraints/f0_flow.sdc), with F0's memories in the derate list"; \
		sed -e 's|^set memories \[get_lib_cells {\*/fakeram_256x64 \*/fakeram_256x128 \*/fakeram7_256x32}\]$$|set memories [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256 */fakeram7_256x32}]|' $<; \
		$(if $(filter flow,$*),echo; cat constraints/f0_flow.sdc;) } > $@.new
	@if [ "$$(grep -c 'fakeram7_256x256' $@.new)" != 1 ] || grep -q 'fakeram_256x128' $@.new; then \
		echo "f0-sdc: $@: the memory list of $< was not changed"; exit 1; fi
	@mv $@.new $@

$(F0_SYNTH)/reset_known.txt: $(F0_SYNTH)/nbu.v ;

$(F0_SYNTH)/nbu.v: $(F0_SRC)/design.json $(F0_SDC)/flow.sdc $(SYNTH_LIBS) FORCE
	@mkdir -p $(F0_SYNTH)
	@$(STAMP) $(F0_SYNTH)/synth.stamp --word LANES=$(LANES) --word macros=$(subst $(space),$(comma),$(F0_MACROS)) $(RTL) $(F0_PATCHES) \
		tools/synth.tcl $(F0_SDC)/flow.sdc $(SYNTH_LIBS) scripts/reset_known.py \
		--output $@ --output $(F0_SYNTH)/reset_known.txt -- bash -c '\
		$(call synth_copy,$(F0_SYNTH),$(F0_SRC)/rtl,$(F0_SDC)/flow.sdc,$(subst $(space),$(comma),$(F0_MACROS))) \
		&& python3 scripts/cell_count.py $@ > $(F0_SYNTH)/cells.txt \
		&& $(call synth_units_copy,$(F0_SYNTH),$(F0_SRC)/rtl,$(F0_SDC)/flow.sdc,$(subst $(space),$(comma),$(F0_MACROS))) \
		&& python3 scripts/cell_count.py $(F0_SYNTH)/units/nbu.v > $(F0_SYNTH)/cells_by_unit.txt \
		&& python3 scripts/reset_known.py --netlist $@ --lib $(SYNTH_LIBS) --out $(F0_SYNTH)/reset_known.txt'
	@tail -2 $(F0_SYNTH)/cells.txt | head -1

# layout stages as E0's, on F0's netlist, memories, floorplan and constraints
$(eval $(call stage_in,$(F0_FLOW),1_synth,$(F0_SYNTH)/nbu.v $(F0_SDC)/flow.sdc,do-yosys do-1_synth,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),2_1_floorplan,$(F0_FLOW)/1_synth.odb $(F0_FLOW)/1_synth.sdc flow/scan_swap.tcl,\
	do-2_1_floorplan,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),2_2_floorplan_macro,$(F0_FLOW)/2_1_floorplan.odb $(F0_FLOW)/1_synth.sdc flow/f0_macros.tcl,\
	do-2_2_floorplan_macro,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),2_3_floorplan_tapcell,$(F0_FLOW)/2_2_floorplan_macro.odb flow/tapcell.tcl,\
	do-2_3_floorplan_tapcell,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),2_4_floorplan_pdn,$(F0_FLOW)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/spares.tcl,\
	do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),3_1_place_gp_skip_io,$(F0_FLOW)/2_4_floorplan_pdn.odb $(F0_FLOW)/2_floorplan.sdc \
	flow/scan_stitch.tcl $(F0_SYNTH)/reset_known.txt,do-3_1_place_gp_skip_io,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),3_2_place_iop,$(F0_FLOW)/3_1_place_gp_skip_io.odb flow/e0_pins.tcl \
	$(FLOW)/3_2_place_iop.def,do-3_2_place_iop,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),3_3_place_gp,$(F0_FLOW)/3_2_place_iop.odb $(F0_FLOW)/2_floorplan.sdc,\
	do-3_3_place_gp,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),3_4_place_resized,$(F0_FLOW)/3_3_place_gp.odb $(F0_FLOW)/2_floorplan.sdc,\
	do-3_4_place_resized,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),3_5_place_dp,$(F0_FLOW)/3_4_place_resized.odb,\
	do-3_5_place_dp do-3_place do-3_place.sdc,$(F0_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),4_1_cts,$(F0_FLOW)/3_place.odb $(F0_FLOW)/3_place.sdc \
	flow/d0_clock_tree.tcl flow/d0_post_cts.tcl flow/clock_report.tcl $(F0_SDC)/flow.sdc,do-4_1_cts do-4_cts,\
	$(F0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),5_1_grt,$(F0_FLOW)/4_cts.odb $(F0_FLOW)/4_cts.sdc flow/post_grt.tcl flow/clock_report.tcl,\
	do-5_1_grt,$(F0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),5_2_route,$(F0_FLOW)/5_1_grt.odb $(F0_FLOW)/5_1_grt.sdc,do-5_2_route,$(F0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),5_3_fillcell,$(F0_FLOW)/5_2_route.odb,do-5_3_fillcell do-5_route do-5_route.sdc,\
	$(F0_ROUTE_SETTINGS)))
$(eval $(call stage_in,$(F0_FLOW),6_final,$(F0_FLOW)/5_3_fillcell.odb $(F0_FLOW)/5_route.sdc flow/final_report.tcl \
	flow/post_final.tcl flow/clock_report.tcl,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,\
	$(F0_ROUTE_SETTINGS),own-def))

$(F0_FLOW)/2_floorplan.sdc: $(F0_FLOW)/2_4_floorplan_pdn.odb ;
$(F0_FLOW)/3_place.odb: $(F0_FLOW)/3_5_place_dp.odb ;
$(F0_FLOW)/4_cts.odb: $(F0_FLOW)/4_1_cts.odb ;
$(F0_FLOW)/5_route.sdc: $(F0_FLOW)/5_3_fillcell.odb ;
$(F0_FLOW)/6_final.def: $(F0_FLOW)/6_final.odb ;
$(F0_FLOW)/%.sdc: $(F0_FLOW)/%.odb ;

f0-floorplan: $(F0_FLOW)/2_4_floorplan_pdn.odb
f0-place: $(F0_FLOW)/3_5_place_dp.odb
f0-cts: $(F0_FLOW)/4_1_cts.odb
f0-grt: $(F0_FLOW)/5_1_grt.odb
f0-route: $(F0_FLOW)/6_final.odb

$(F0_FLOW)/6_final.gds: $(F0_FLOW)/6_final.def FORCE
	@$(STAMP) $(F0_FLOW)/stamps/6_final_gds $(F0_FLOW)/6_final.def $(foreach file,$(F0_ROUTE_SETTINGS),--settings $(file)) \
		--output $@ -- bash -c '$(call flow_make_in,$(F0_FLOW),flow/f0_route.mk) do-gds > $(F0_FLOW)/logs/6_gds.make.log 2>&1 \
			|| { tail -30 $(F0_FLOW)/logs/6_gds.make.log; false; }'

$(F0_FLOW)/final.def: $(F0_FLOW)/6_final.def
	cp $< $@

$(F0_FLOW)/final.gds: $(F0_FLOW)/6_final.gds
	cp $< $@

f0-final: $(F0_FLOW)/final.def $(F0_FLOW)/final.gds

$(eval $(call views_of,$(F0_FLOW),$(F0_VIEWS),$(F0_SDC),$(F0_MACRO_LIBS)))

f0-views: $(F0_VIEWS)/all

# the spare map that a metal-only change of F0 starts from
f0-spares: $(F0)/spare_map.txt

$(F0)/spare_map.txt: $(F0_FLOW)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $(F0_FLOW)/final.def --out $@

# the hand-off of F0: GDS and DEF, views, spare map and layout picture, with
# its copy of the source, whose design.json the sign-off command reads
f0: f0-source f0-final f0-views f0-spares f0-image

# placed checks of F0, as E0's, with F0's constraints and memories
F0_PLACED := $(F0_FLOW)/3_5_place_dp.odb
F0_PLACED_DEF := $(F0_FLOW)/3_5_place_dp.def
F0_CHECKS := $(F0_FLOW)/checks
# E0's die and aspect; 66.9% planned at the first placement, between 62
# and 72% (specification, section Memory derivative F0)
F0_OUTLINE := --utilization 62,72 --aspect 1.5,2.2 --die-max 39800 --targets 66.9%,2.05
F0_CHECK_ENV = PLACED_DB=$(F0_PLACED) LIB_FILES="$(SYNTH_LIBS) $(F0_MACRO_LIBS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

f0-flow-checks: f0-place f0-sdc $(SYNTH_LIBS)
	@mkdir -p $(F0_CHECKS)
	@for mode in func shift flow; do \
		$(F0_CHECK_ENV) SDC=$(F0_SDC)/$$mode.sdc \
			$(ROUTER_SCRIPT) scripts/check_constraints.tcl > $(F0_CHECKS)/constraints_$$mode.log 2>&1 \
			|| { grep -E "^FAIL|rror" $(F0_CHECKS)/constraints_$$mode.log | head -20; exit 1; }; \
		tail -1 $(F0_CHECKS)/constraints_$$mode.log; \
	done
	@$(F0_CHECK_ENV) $(ROUTER_SCRIPT) scripts/check_layout.tcl > $(F0_CHECKS)/layout.log 2>&1 \
		|| { grep -E "^FAIL|rror" $(F0_CHECKS)/layout.log | head -20; exit 1; }
	@tail -1 $(F0_CHECKS)/layout.log
	python3 scripts/check_floorplan.py --def $(F0_PLACED_DEF) --config flow/f0_config.mk \
		--netlist $(F0_SYNTH)/nbu.v $(F0_OUTLINE) --memories f0

F0_PIN_DEF = $(if $(wildcard $(F0_FLOW)/final.def),$(F0_FLOW)/final.def,$(F0_PLACED_DEF))
E0_PIN_BASE = $(if $(wildcard $(E0_FLOW)/final.def),$(E0_FLOW)/final.def,$(E0_PLACED_DEF))

# F0's die and pins exactly as E0's: names, layers, shapes and places
f0-pins: f0-place e0-place
	@python3 scripts/pin_die_check.py --base $(E0_PIN_BASE) --candidate $(F0_PIN_DEF) --no-macros \
		--report $(F0)/pin_die.txt

# equivalence of F0's placed netlist with its patched RTL
F0_EQUIV := $(F0)/equiv

f0-equiv: f0-place $(SYNTH_LIBS)
	@rm -rf $(F0_EQUIV) && mkdir -p $(F0_EQUIV)/in/lib
	cp $(SYNTH_LIBS) $(F0_MACRO_LIBS) $(F0_EQUIV)/in/lib/
	cp -r $(F0_SYNTH)/stages $(F0_EQUIV)/in/stages
	NETLIST_DB=$(F0_PLACED) NETLIST_OUT=$(F0_EQUIV)/in/net.v \
		$(ROUTER_SCRIPT) scripts/write_netlist.tcl > $(F0_EQUIV)/write_netlist.log 2>&1
	$(call equiv_reference_of,$(F0_EQUIV),$(F0_SRC)/rtl,$(SYNTH_LIBS) $(F0_MACRO_LIBS)) > $(F0_EQUIV)/reference.log 2>&1 \
		|| { tail -20 $(F0_EQUIV)/reference.log; false; }
	python3 tools/equiv_job.py --netlist in/net.v --reference in/ref.v --stages in/stages \
		--libs $(addprefix in/lib/,$(notdir $(SYNTH_LIBS) $(F0_MACRO_LIBS))) > $(F0_EQUIV)/job.yaml
	@( $(call equiv_command_in,$(F0_EQUIV)) ); status=$$?; tail -5 $(F0_EQUIV)/equiv.log; exit $$status

f0-early: f0-place f0-source
	signoff run signoff/nbu_f0.toml -j $(THREADS) --early $(F0_PLACED_DEF) --out $(F0_FLOW)/early

F0_OPENSTA_ENV = NAMED_PATHS=flow/f0_paths.txt PLACED_DEF=$(F0_PLACED_DEF) LEF_FILES="$(F0_LEF_FILES)" LIB_FILES="$(SYNTH_LIBS) $(F0_MACRO_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

f0-timing: f0-place f0-sdc $(SYNTH_LIBS)
	@mkdir -p $(F0_FLOW)/timing
	@for mode in func shift; do \
		$(F0_OPENSTA_ENV) SDC=$(F0_SDC)/$$mode.sdc REPORT_DIR=$(F0_FLOW)/timing/$$mode \
			openroad -exit -no_init -threads $(THREADS) scripts/report_timing.tcl > $(F0_FLOW)/timing/$$mode.log 2>&1 \
			|| { tail -30 $(F0_FLOW)/timing/$$mode.log; exit 1; }; \
		python3 scripts/paths_by_unit.py $(F0_FLOW)/timing/$$mode | tee $(F0_FLOW)/timing/$$mode/by_unit.txt; \
	done

f0-ci-flow: f0-synth f0-place f0-flow-checks f0-equiv f0-early

f0-image: $(F0_FLOW)/final.png

$(F0_FLOW)/final.png: $(F0_FLOW)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(F0_LEF_FILES)" IMAGE_DEF=$(F0_FLOW)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=800 \
		IMAGE_MARK="$(MEMORY_CLOCK_CELLS)" IMAGE_MARK_LABEL="memory clock gates and buffers" \
		openroad -exit -no_init -threads $(THREADS) scripts/layout_image.tcl > $(F0_FLOW)/logs/image.log 2>&1 \
		|| { tail -20 $(F0_FLOW)/logs/image.log; false; }

# F0's routing congestion map on its clock-tree layout: the heat map of
# OpenROAD's global router, with the flow's layers and adjustment, and the
# usage in the two accumulator channels and the 10 um under their mouths
# (not part of make f0: about 11 minutes on 4 threads)
f0-congestion: $(F0_FLOW)/congestion.png

$(F0_FLOW)/congestion.png: $(F0_FLOW)/4_1_cts.odb scripts/congestion_map.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(F0_LEF_FILES)" CONGESTION_DEF=$(F0_FLOW)/4_1_cts.def \
		CONGESTION_REPORT=$(F0_FLOW)/congestion.txt CONGESTION_PNG=$@ CONGESTION_WIDTH=800 \
		CONGESTION_MACROS='u_grad_acc*' CONGESTION_MOUTH=10 CONGESTION_ADJUSTMENT=0.25 \
		MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
		openroad -exit -no_init -threads $(THREADS) scripts/congestion_map.tcl > $(F0_FLOW)/logs/congestion.log 2>&1 \
		|| { tail -20 $(F0_FLOW)/logs/congestion.log; false; }
	cat $(F0_FLOW)/congestion.txt

# the Liberty views' minimum periods against each level's clocks, clk_ctl at
# half the rate of clk; view-period-bad runs the check on its bad inputs
view_period_check = python3 scripts/view_period_check.py $(1) --period clk=$(2)ps \
	--period clk_ctl=$$(awk 'BEGIN { print 2 * $(2) }')ps
VIEW_PERIOD_CASES := tests/cases/view_period
VIEW_PERIOD_LIBS = $(foreach views,$(1),$(foreach corner,$(VIEW_CORNERS),$(views)/nbu_$(corner).lib))

.PHONY: view-period view-period-bad
view-period: $(call VIEW_PERIOD_LIBS,$(VIEWS) $(B1_VIEWS) $(C0_VIEWS) $(D0_VIEWS) $(E0_VIEWS) $(F0_VIEWS))
	@failed=0; \
	for lib in $(filter-out $(C0_VIEWS)/%,$^); do $(call view_period_check,$$lib,1000) || failed=1; done; \
	for lib in $(filter $(C0_VIEWS)/%,$^); do $(call view_period_check,$$lib,$(C0_CLOCK)) || failed=1; done; \
	exit $$failed

view-period-bad:
	@for name in above_period no_control_period truncated; do \
		$(call view_period_check,$(VIEW_PERIOD_CASES)/$$name.lib,1000) > /dev/null; status=$$?; \
		if [ $$status -ne 1 ]; then echo "view-period-bad: $$name.lib gave exit $$status, not 1"; exit 1; fi; \
	done; \
	$(call view_period_check,$(VIEW_PERIOD_CASES)/within_period.lib,1000) > /dev/null \
		|| { echo "view-period-bad: within_period.lib failed"; exit 1; }; \
	echo "view-period-bad: PASS, the three bad excerpts failed with exit 1 and within_period.lib passed"

# Worst setup and hold slack of the paths between clk and clk_ctl on each
# routed level, at SS and FF, from the level's func constraints and its
# extracted views (scripts/clock_cross.tcl). The integration notes (Clocks)
# take how early and late clk_ctl may arrive from them, since the hand-off
# timing model does not carry these paths.
CLOCK_CROSS := build/clock_cross.txt
CROSS_LEVELS = nbu:$(FLOW):$(VIEWS):constraints:a0 nbu_b1:$(B1_FLOW):$(B1_VIEWS):constraints:a0 \
	nbu_c0:$(C0_FLOW):$(C0_VIEWS):$(C0_SDC):a0 nbu_d0:$(D0_FLOW):$(D0_VIEWS):constraints:a0 \
	nbu_e0:$(E0_FLOW):$(E0_VIEWS):constraints:a0 nbu_f0:$(F0_FLOW):$(F0_VIEWS):$(F0_SDC):f0

.PHONY: clock-cross
clock-cross: scripts/clock_cross.tcl $(foreach views,$(VIEWS) $(B1_VIEWS) $(C0_VIEWS) $(D0_VIEWS) $(E0_VIEWS) $(F0_VIEWS),$(views)/all)
	@rm -f $(CLOCK_CROSS).part && mkdir -p build/clock_cross
	@for spec in $(CROSS_LEVELS); do \
		IFS=: read level flow views sdc memories <<< "$$spec"; \
		if [ $$memories = f0 ]; then macros="$(F0_MACRO_LIBS)"; else macros="$(MACRO_LIBS)"; fi; \
		for corner in $(VIEW_CORNERS); do \
			if [ $$corner = slow ]; then cells="$(VIEW_CELL_LIBS_slow)"; else cells="$(VIEW_CELL_LIBS_fast)"; fi; \
			LIB_FILES="$$cells $$macros" FINAL_DB=$$flow/6_final.odb SPEF=$$views/nbu_$$corner.spef \
				MODE_SDC=$$sdc/func.sdc TIMER_SETTINGS=$(VIEW_TIMER_SETTINGS) CORNER=$$corner LEVEL=$$level \
				CROSS_OUT=$(CLOCK_CROSS).part $(ROUTER_SCRIPT) scripts/clock_cross.tcl \
				> build/clock_cross/$$level.$$corner.log 2>&1 \
				|| { tail -20 build/clock_cross/$$level.$$corner.log; exit 1; }; \
		done; \
	done; mv $(CLOCK_CROSS).part $(CLOCK_CROSS) && cat $(CLOCK_CROSS)

# sign-off of the routed block: timing alone while closing, then the whole
# run of the sign-off command and the project's own scripts
include scripts/own_checks.mk

so-timing: final
	signoff run signoff/nbu.toml --only slack,electrical,clocks --out build/so-timing -j $(THREADS)

so-timing-c0: c0-final
	signoff run signoff/nbu_c0.toml --only slack,electrical,clocks --out build/so-timing-c0 -j $(THREADS)

# A0 and its views, B1 from the routed A0, C0, D0, E0 and F0, then the
# sign-off command and the own scripts for each; every part runs, and any miss fails
# the target. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=

# The levels run side by side, at most SIGNOFF_PARALLEL at a time, each its
# sign-off and then its own scripts, with a log each in build/. A sign-off
# run of one level holds up to about 7.5 GB; five at once ran out of the
# machine's 47 GB, and the kernel killed one of them, so the fifth level
# starts when one of the first four ends.
SIGNOFF_JOBS ?= 4
SIGNOFF_PARALLEL ?= 4
SIGNOFF_LEVELS := nbu_f0:own-checks-f0:signoff-f0 nbu_e0:own-checks-e0:signoff-e0 nbu:own-checks:signoff \
	nbu_c0:own-checks-c0:signoff-c0 nbu_d0:own-checks-d0:signoff-d0 nbu_b1:own-checks-b1:signoff-b1

signoff: final views b1 c0 d0 e0 f0
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),build/$(lastword $(subst :, ,$(level))).status); \
	for level in $(SIGNOFF_LEVELS); do \
		while [ $$(jobs -rp | wc -l) -ge $(SIGNOFF_PARALLEL) ]; do wait -n; done; \
		IFS=: read config own out <<< "$$level"; \
		( status=0; signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out build/$$out $(SIGNOFF_ARGS) || status=1; \
		  $(MAKE) --no-print-directory $$own || status=1; echo $$status > build/$$out.status ) \
			> build/$$out.log 2>&1 & \
	done; wait; \
	status=0; for level in $(SIGNOFF_LEVELS); do \
		out=$${level##*:}; \
		grep -h "^SIGNOFF \|^own checks" build/$$out.log; \
		[ "$$(cat build/$$out.status 2>/dev/null)" = 0 ] || status=1; \
	done; exit $$status

# A0's released pins (flow/a0_pins.def): the header and PINS section of a
# placed A0 DEF, A0_PIN_SOURCE, which for the committed file was
# build/flow/3_2_place_iop.def of commit 00102e9 (release 1.5), where
# flow/pins.tcl placed the pins by edge. Not part of any build.
A0_PIN_COMMIT ?= 00102e9
.PHONY: a0-pin-file
a0-pin-file:
	@test -f "$(A0_PIN_SOURCE)" || { echo "a0-pin-file: A0_PIN_SOURCE=placed A0 DEF is needed"; false; }
	{ echo "# generated by make a0-pin-file from A0's placed DEF (3_2_place_iop.def) of commit $(A0_PIN_COMMIT): header and PINS section only"; \
		grep -E '^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ' $(A0_PIN_SOURCE); \
		sed -n '/^PINS /,/^END PINS/p' $(A0_PIN_SOURCE); echo "END DESIGN"; } > flow/a0_pins.def

# checks of the placed design
PLACED := $(FLOW)/3_5_place_dp.odb
PLACED_DEF := $(FLOW)/3_5_place_dp.def
CHECKS := $(FLOW)/checks
CHECK_ENV = PLACED_DB=$(PLACED) LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

flow-checks: place $(SYNTH_LIBS)
	@mkdir -p $(CHECKS)
	@for mode in func shift flow; do \
		$(CHECK_ENV) SDC=constraints/$$mode.sdc \
			$(ROUTER_SCRIPT) scripts/check_constraints.tcl > $(CHECKS)/constraints_$$mode.log 2>&1 \
			|| { grep -E "^FAIL|rror" $(CHECKS)/constraints_$$mode.log | head -20; exit 1; }; \
		tail -1 $(CHECKS)/constraints_$$mode.log; \
	done
	@$(CHECK_ENV) $(ROUTER_SCRIPT) scripts/check_layout.tcl > $(CHECKS)/layout.log 2>&1 \
		|| { grep -E "^FAIL|rror" $(CHECKS)/layout.log | head -20; exit 1; }
	@tail -1 $(CHECKS)/layout.log
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
		--netlist $(SYNTH)/nbu.v

# equivalence of the placed netlist with the RTL
equiv: place $(SYNTH_LIBS)
	@rm -rf $(EQUIV) && mkdir -p $(EQUIV)/in/lib
	cp $(SYNTH_LIBS) $(MACRO_LIBS) $(EQUIV)/in/lib/
	cp -r $(SYNTH)/stages $(EQUIV)/in/stages
	NETLIST_DB=$(PLACED) NETLIST_OUT=$(EQUIV)/in/net.v \
		$(ROUTER_SCRIPT) scripts/write_netlist.tcl > $(EQUIV)/write_netlist.log 2>&1
	$(EQUIV_REFERENCE) > $(EQUIV)/reference.log 2>&1 || { tail -20 $(EQUIV)/reference.log; false; }
	python3 tools/equiv_job.py --netlist in/net.v --reference in/ref.v --stages in/stages \
		--libs $(addprefix in/lib/,$(notdir $(SYNTH_LIBS) $(MACRO_LIBS))) > $(EQUIV)/job.yaml
	@( $(EQUIV_COMMAND) ); status=$$?; tail -5 $(EQUIV)/equiv.log; exit $$status

# placed timing at the slow corner, by unit. The router's own timer, with
# case analysis set, takes the worst of the state-dependent arcs of the
# ASAP7 cells where OpenSTA takes their default arc, and read up to 110 ps
# later on one path; so OpenSTA times the sign-off modes from the DEF, and
# the router its own constraints from the database.
OPENSTA_ENV = PLACED_DEF=$(PLACED_DEF) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SYNTH_LIBS) $(MACRO_LIBS)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

timing: place $(SYNTH_LIBS)
	@mkdir -p $(FLOW)/timing
	@for mode in func shift; do \
		$(OPENSTA_ENV) SDC=constraints/$$mode.sdc REPORT_DIR=$(FLOW)/timing/$$mode \
			openroad -exit -no_init -threads $(THREADS) scripts/report_timing.tcl > $(FLOW)/timing/$$mode.log 2>&1 \
			|| { tail -30 $(FLOW)/timing/$$mode.log; exit 1; }; \
		python3 scripts/paths_by_unit.py $(FLOW)/timing/$$mode | tee $(FLOW)/timing/$$mode/by_unit.txt; \
	done
	@$(CHECK_ENV) SDC=constraints/flow.sdc REPORT_DIR=$(FLOW)/timing/flow \
		$(ROUTER_SCRIPT) scripts/report_timing.tcl > $(FLOW)/timing/flow.log 2>&1 \
		|| { tail -30 $(FLOW)/timing/flow.log; exit 1; }
	@python3 scripts/paths_by_unit.py $(FLOW)/timing/flow | tee $(FLOW)/timing/flow/by_unit.txt

# static IR drop on the first floorplan, with the placed cells and the
# specification's macro power
ir: place $(SYNTH_LIBS)
	@mkdir -p $(FLOW)/ir
	python3 scripts/ir_libs.py --out $(FLOW)/ir $(MACRO_LIBS)
	$(CHECK_ENV) IR_DIR=$(FLOW)/ir SDC=constraints/func.sdc \
		$(ROUTER_SCRIPT) scripts/static_ir.tcl > $(FLOW)/ir/ir.log 2>&1 || { tail -30 $(FLOW)/ir/ir.log; false; }
	@grep -E "^(rail|bumps)" $(FLOW)/ir/ir.log

early: place
	signoff run signoff/nbu.toml -j $(THREADS) --early $(PLACED_DEF) --out $(FLOW)/early

ci-flow: synth place flow-checks equiv early

clean-flow:
	rm -rf $(FLOW)

# a picture of the routed layout, about 800 pixels wide
image: $(FLOW)/final.png

$(FLOW)/final.png: $(FLOW)/final.def scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" IMAGE_DEF=$(FLOW)/final.def IMAGE_PNG=$@ IMAGE_WIDTH=800 \
		openroad -exit -no_init -threads $(THREADS) scripts/layout_image.tcl > $(FLOW)/logs/image.log 2>&1 \
		|| { tail -20 $(FLOW)/logs/image.log; false; }

# the checks of every landing, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci.sh
