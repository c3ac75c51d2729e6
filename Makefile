SHELL := /bin/bash
include tools/make.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME := $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
PYTHON ?= python3
PYTHON_EXE ?= python3
export PLATFORM_DIR SIGNOFF_HOME THREADS

.PHONY: FORCE
FORCE:

# libraries
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
SRAM := fakeram_256x128
vt_short = $(patsubst SLVT,SL,$(patsubst LVT,L,$(patsubst RVT,R,$1)))
corner_libs = $(foreach vt,$2,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz) \
	$(LIB_DIR)/$(SRAM).lib
cell_lefs = $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,$1,$(LEF_DIR)/asap7sc7p5t_28_$(call vt_short,$(vt))_1x_220121a.lef) \
	$(LEF_DIR)/$(SRAM).lef

# sign-off configurations
BEAM_CONFIG ?= arp_beam_1g
TOP_CONFIG ?= arp_top_1g

# arp_beam
BEAM_BUILD := build/arp_beam
MULTIPLIERS ?= 4
BEAM_VT ?= RVT LVT
BEAM_RTL ?= rtl/arp_pkg.sv $(sort $(wildcard rtl/beam_schedule_m*_pkg.sv)) \
	$(sort $(filter-out rtl/arp_top.sv rtl/top_% rtl/arp_pkg.sv rtl/beam_schedule_m%_pkg.sv,$(wildcard rtl/*.sv)))
BEAM_SDC := constraints/arp_beam/func.sdc
BEAM_SDC_ALL := $(wildcard constraints/arp_beam/*.sdc)
BEAM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

BEAM_SS_LIBS := $(call corner_libs,SS,$(BEAM_VT))
BEAM_TT_LIBS := $(call corner_libs,TT,$(BEAM_VT))
BEAM_FF_LIBS := $(call corner_libs,FF,$(BEAM_VT))
BEAM_LEFS := $(call cell_lefs,$(BEAM_VT))

export BEAM_BUILD MULTIPLIERS BEAM_SS_LIBS BEAM_TT_LIBS BEAM_FF_LIBS BEAM_LEFS BEAM_SDC BEAM_VT

# synthesis
SYNTH_LIBS = $(BEAM_SS_LIBS)
export SYNTH_LIBS
synth-beam: $(BEAM_BUILD)/synth.v

$(BEAM_BUILD)/synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(MULTIPLIERS) '$(BEAM_DONT_USE)' $(BEAM_VT) -- \
		tools/synth.tcl tools/make.mk $(BEAM_RTL) $(BEAM_SDC_ALL)

$(BEAM_BUILD)/synth.v: $(BEAM_BUILD)/synth.stamp
	rm -rf $(BEAM_BUILD)/synth_stages
	SYNTH_RTL='$(BEAM_RTL)' SYNTH_SDC=$(BEAM_SDC) SYNTH_DONT_USE='$(BEAM_DONT_USE)' \
		$(call synthesize,arp_beam,$@.new,$(BEAM_BUILD)/synth_stages,$(BEAM_BUILD)/synth.log)
	mv $@.new $@
	$(PYTHON) scripts/netlist_count.py $@ $(BEAM_BUILD)/cells.txt

# layout stages: each reads the last one's database
BEAM_STAGES := 1_floorplan 2_macros 3_pins 4_scan 5_grid 6_place 7_cts 8_route 9_final
BEAM_FLOW_COMMON := flow/arp_beam/setup.tcl flow/arp_beam/settings.tcl $(wildcard flow/common/*.tcl)
stage_script = flow/arp_beam/$(word 2,$(subst _, ,$1)).tcl

define beam_stage
$(BEAM_BUILD)/$1.stamp: $2 FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $$(BEAM_VT) -- $(call stage_script,$1) $$(BEAM_FLOW_COMMON) $$(BEAM_SDC_ALL) $2 $3

$(BEAM_BUILD)/$1.odb: $(BEAM_BUILD)/$1.stamp
	STAGE=$1 STAGE_IN=$2 $$(call layout,$(call stage_script,$1),$(BEAM_BUILD)/$1.log)
endef

$(eval $(call beam_stage,1_floorplan,$(BEAM_BUILD)/synth.v))
$(eval $(call beam_stage,2_macros,$(BEAM_BUILD)/1_floorplan.odb))
$(eval $(call beam_stage,3_pins,$(BEAM_BUILD)/2_macros.odb))
$(eval $(call beam_stage,4_scan,$(BEAM_BUILD)/3_pins.odb))
$(eval $(call beam_stage,5_grid,$(BEAM_BUILD)/4_scan.odb))
$(eval $(call beam_stage,6_place,$(BEAM_BUILD)/5_grid.odb,flow/arp_beam/stitch.tcl))
$(eval $(call beam_stage,7_cts,$(BEAM_BUILD)/6_place.odb,flow/arp_beam/strip_clock.tcl))
$(eval $(call beam_stage,8_route,$(BEAM_BUILD)/7_cts.odb))
$(eval $(call beam_stage,9_final,$(BEAM_BUILD)/8_route.odb))

.PHONY: synth-beam floorplan-beam place-beam cts-beam route-beam final-beam
floorplan-beam: $(BEAM_BUILD)/5_grid.odb
place-beam: $(BEAM_BUILD)/6_place.odb
cts-beam: $(BEAM_BUILD)/7_cts.odb
route-beam: $(BEAM_BUILD)/8_route.odb
final-beam: $(BEAM_BUILD)/9_final.odb $(BEAM_BUILD)/congestion.txt

# gcell edges over capacity at the first global route, at the start of detailed routing and at
# the start of the routing after repair on extracted wires
$(BEAM_BUILD)/congestion.txt: $(BEAM_BUILD)/8_route.odb scripts/congestion_summary.py
	set -o pipefail; for route in global detailed repair; do \
		$(PYTHON) scripts/congestion_summary.py $(BEAM_BUILD)/congestion_$$route.rpt $(BEAM_BUILD)/8_route.def $(SRAM) \
			| sed "s/^/$$route /" || exit 1; \
	done > $@
	cat $@

# first global route on the clock tree stage, without the route stage's repair and detailed routing
$(BEAM_BUILD)/groute.txt: $(BEAM_BUILD)/7_cts.odb flow/arp_beam/groute.tcl scripts/congestion_summary.py
	STAGE=groute STAGE_IN=$< $(call layout,flow/arp_beam/groute.tcl,$(BEAM_BUILD)/groute.log)
	$(PYTHON) scripts/congestion_summary.py $(BEAM_BUILD)/groute.rpt $(BEAM_BUILD)/7_cts.def $(SRAM) > $@
	grep -E 'GRT-9010|worst slack' $(BEAM_BUILD)/groute.log; cat $@

.PHONY: groute-beam
groute-beam: $(BEAM_BUILD)/groute.txt

# sign-off inputs from the routed block
$(BEAM_BUILD)/9_final.gds: $(BEAM_BUILD)/9_final.odb scripts/def_to_gds.py
	cd $(BEAM_BUILD) && klayout -zz -r $(CURDIR)/scripts/def_to_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(BEAM_LEFS)" -rd gds="$(foreach vt,$(BEAM_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_short,$(vt))_220121a.gds)" \
		-rd design=9_final.def -rd out=9_final.gds > gds.log 2>&1 || { tail -20 gds.log; false; }

BEAM_VIEWS := $(foreach corner,ss tt ff,$(BEAM_BUILD)/views/arp_beam_$(corner).lib)
$(BEAM_BUILD)/views/arp_beam_%.lib: $(BEAM_BUILD)/9_final.odb flow/arp_beam/views.tcl $(BEAM_SDC_ALL)
	mkdir -p $(@D)
	VIEW_CORNER=$* STAGE=views STAGE_IN=$< $(call layout,flow/arp_beam/views.tcl,$(BEAM_BUILD)/views/$*.log)

.PHONY: gds-beam views-beam image-beam image-top image-overview
gds-beam: $(BEAM_BUILD)/9_final.gds
views-beam: $(BEAM_VIEWS)

# layout pictures from the DEF of any stage: make image-beam IMAGE_STAGE=6_place
IMAGE_STAGE ?= 9_final
image-beam: $(BEAM_BUILD)/$(IMAGE_STAGE).odb
	IMAGE_LEFS="$(BEAM_LEFS)" IMAGE_DEF=$(BEAM_BUILD)/$(IMAGE_STAGE).def IMAGE_PNG=$$(realpath $(BEAM_BUILD))/$(IMAGE_STAGE).png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/layout_image.tcl < /dev/null > $(BEAM_BUILD)/image.log 2>&1 \
		|| { tail -20 $(BEAM_BUILD)/image.log; false; }

# continuous integration: synthesis to placement, constraint and supply checks, equivalence, floorplan check
.PHONY: ci-beam checks-beam equiv-beam floorplan-check-beam
ci-beam: checks-beam equiv-beam floorplan-check-beam

checks-beam: $(BEAM_BUILD)/6_place.odb
	for mode in func shift; do \
		BEAM_SDC=constraints/arp_beam/$$mode.sdc STAGE=checks STAGE_IN=$(BEAM_BUILD)/6_place.odb \
			$(call layout,flow/arp_beam/checks.tcl,$(BEAM_BUILD)/checks_$$mode.log) || exit 1; \
	done
	$(PYTHON) scripts/log_check.py $(BEAM_BUILD)/synth.log $(foreach stage,$(wordlist 1,6,$(BEAM_STAGES)),$(BEAM_BUILD)/$(stage).log) \
		$(BEAM_BUILD)/checks_func.log $(BEAM_BUILD)/checks_shift.log

BEAM_EQUIV := $(BEAM_BUILD)/equiv
equiv-beam: checks-beam
	rm -rf $(BEAM_EQUIV) && mkdir -p $(BEAM_EQUIV)/in
	$(call equivalence_reference,arp_beam,$(BEAM_RTL),$(BEAM_EQUIV)/in/ref.v,$(BEAM_EQUIV)/reference.log)
	$(PYTHON) scripts/strip_ports.py $(BEAM_BUILD)/6_place.v $(BEAM_EQUIV)/in/net.v scan_out
	cp -r $(BEAM_BUILD)/synth_stages $(BEAM_EQUIV)/in/stages
	$(call equivalence_job,arp_beam,$(BEAM_EQUIV)/job.yaml)
	$(call equivalence,$(BEAM_EQUIV),job.yaml,equivalence.log)
	@grep -i "equivalent\|pass" $(BEAM_EQUIV)/equivalence.log | tail -3

floorplan-check-beam: $(BEAM_BUILD)/6_place.odb
	$(PYTHON) scripts/floorplan_check.py --def $(BEAM_BUILD)/6_place.def --settings flow/arp_beam/settings.tcl \
		--lef $(BEAM_LEFS) | tee $(BEAM_BUILD)/floorplan_check.txt; exit $${PIPESTATUS[0]}

# setup slack of a stage's database at SS by path class: make path-classes-beam PATH_STAGE=7_cts
PATH_STAGE ?= 6_place
PATH_CLASSES := $(BEAM_BUILD)/path_classes_$(PATH_STAGE).txt
$(PATH_CLASSES): $(BEAM_BUILD)/$(PATH_STAGE).odb scripts/path_classes.tcl
	VIEW_CORNER=ss PATH_CLOCK_TREE=$(if $(filter 6_place,$(PATH_STAGE)),0,1) STAGE=classes STAGE_IN=$< \
		$(call layout,scripts/path_classes.tcl,$(BEAM_BUILD)/path_classes_$(PATH_STAGE).log)
	sed -n '/^path classes/,$$p' $(BEAM_BUILD)/path_classes_$(PATH_STAGE).log > $@
	cat $@

.PHONY: path-classes-beam
path-classes-beam: $(PATH_CLASSES)

# port groups' worst setup at SS and hold at FF on a stage's database, in the layout's session of
# two corners (budgets following the mean from the reference register) against sessions of one
# corner with the mean as a number, as sign-off counts: make port-figures-beam PORT_STAGE=9_final
PORT_STAGE ?= 9_final
PORT_FIGURES := $(BEAM_BUILD)/port_figures_$(PORT_STAGE).txt
$(PORT_FIGURES): $(BEAM_BUILD)/$(PORT_STAGE).odb scripts/port_figures.tcl scripts/port_figures.py
	@for session in layout ss ff; do \
		corner=; [ $$session = layout ] || corner="VIEW_CORNER=$$session"; \
		env $$corner STAGE=ports STAGE_IN=$< $(call layout,scripts/port_figures.tcl,$(BEAM_BUILD)/port_figures_$(PORT_STAGE)_$$session.log) || exit 1; \
	done
	grep -h "^port figures" $(foreach session,layout ss ff,$(BEAM_BUILD)/port_figures_$(PORT_STAGE)_$(session).log) \
		| $(PYTHON) scripts/port_figures.py > $@
	cat $@

.PHONY: port-figures-beam strip-clock-beam
port-figures-beam: $(PORT_FIGURES)

# the feedthrough strip's mean clock arrival against every register's, at SS, TT and FF in
# sessions of their own: make strip-clock-beam STRIP_STAGE=7_cts
STRIP_STAGE ?= 9_final
STRIP_CLOCK := $(BEAM_BUILD)/strip_clock_$(STRIP_STAGE).txt
$(STRIP_CLOCK): $(BEAM_BUILD)/$(STRIP_STAGE).odb scripts/strip_clock.tcl flow/arp_beam/strip_clock.tcl
	@for corner in ss tt ff; do \
		VIEW_CORNER=$$corner STAGE=strip STAGE_IN=$< $(call layout,scripts/strip_clock.tcl,$(BEAM_BUILD)/strip_clock_$(STRIP_STAGE)_$$corner.log) || exit 1; \
	done
	grep -h "^strip clock" $(foreach corner,ss tt ff,$(BEAM_BUILD)/strip_clock_$(STRIP_STAGE)_$(corner).log) > $@.new
	test $$(wc -l < $@.new) -eq 3 || { echo "strip clock: expected a line for each of three corners"; false; }
	mv $@.new $@
	cat $@
strip-clock-beam: $(STRIP_CLOCK)

# arp_top
TOP_BUILD := build/arp_top
TOP_VT ?= RVT LVT
TOP_RTL ?= rtl/arp_pkg.sv rtl/arp_sync.sv rtl/arp_clock_gate.sv $(sort $(wildcard rtl/top_*.sv)) \
	rtl/arp_beam.sv rtl/arp_top.sv
TOP_SDC_ALL := $(wildcard constraints/arp_top/*.sdc)
TOP_SS_LIBS := $(call corner_libs,SS,$(TOP_VT))
TOP_FF_LIBS := $(call corner_libs,FF,$(TOP_VT))
TOP_LEFS := $(call cell_lefs,$(TOP_VT))
BEAM_VIEW_DIR := $(BEAM_BUILD)/views
BEAM_LEF ?= $(firstword $(wildcard $(BEAM_VIEW_DIR)/arp_beam.lef) $(TOP_BUILD)/beam_abstract/arp_beam.lef)
BEAM_LIB_SS ?= $(wildcard $(BEAM_VIEW_DIR)/arp_beam_ss.lib)
BEAM_LIB_FF ?= $(wildcard $(BEAM_VIEW_DIR)/arp_beam_ff.lib)

export TOP_BUILD TOP_SS_LIBS TOP_FF_LIBS TOP_LEFS BEAM_LEF BEAM_LIB_SS BEAM_LIB_FF

# synthesis, with the partitions as black boxes or by their timing view
$(TOP_BUILD)/synth.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(TOP_VT) -- tools/synth_top.tcl tools/make.mk $(TOP_RTL) $(TOP_SDC_ALL) $(BEAM_LIB_SS)

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.stamp
	TOP_RTL='$(TOP_RTL)' $(SYNTHESIS) tools/synth_top.tcl $@.new > $(TOP_BUILD)/synth.log 2>&1 \
		|| { tail -40 $(TOP_BUILD)/synth.log; false; }
	grep '^synth-top:' $(TOP_BUILD)/synth.log
	mv $@.new $@

# layout stages: each reads the last one's database; every stage reads the partition's timing views
# too, so a new view rebuilds them all
TOP_STAGES := 1_floorplan 2_macros 3_grid 4_pins 5_scan 6_place
TOP_FLOW_COMMON := flow/arp_top/setup.tcl flow/arp_top/settings.tcl
top_stage_script = flow/arp_top/$(word 2,$(subst _, ,$1)).tcl

define top_stage
$(TOP_BUILD)/$1.stamp: $2 FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $$(TOP_VT) -- $(call top_stage_script,$1) $$(TOP_FLOW_COMMON) $$(TOP_SDC_ALL) \
		$$(BEAM_LEF) $$(BEAM_LIB_SS) $$(BEAM_LIB_FF) $2 $3

$(TOP_BUILD)/$1.odb: $(TOP_BUILD)/$1.stamp
	STAGE=$1 STAGE_IN=$2 $$(call layout,$(call top_stage_script,$1),$(TOP_BUILD)/$1.log)
endef

$(eval $(call top_stage,1_floorplan,$(TOP_BUILD)/synth.v))
$(eval $(call top_stage,2_macros,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call top_stage,3_grid,$(TOP_BUILD)/2_macros.odb))
$(eval $(call top_stage,4_pins,$(TOP_BUILD)/3_grid.odb))
$(eval $(call top_stage,5_scan,$(TOP_BUILD)/4_pins.odb))
$(eval $(call top_stage,6_place,$(TOP_BUILD)/5_scan.odb,flow/arp_top/stitch.tcl))
$(eval $(call top_stage,7_cts,$(TOP_BUILD)/6_place.odb))
$(eval $(call top_stage,8_route,$(TOP_BUILD)/7_cts.odb))
$(eval $(call top_stage,9_final,$(TOP_BUILD)/8_route.odb))

# a stand-in abstract of the partition from its floorplan database, until its views are written;
# it reads the partition's build as it stands and never starts it
BEAM_ABSTRACT := $(TOP_BUILD)/beam_abstract/arp_beam.lef
beam-abstract-top:
	@test -f $(BEAM_BUILD)/5_grid.odb || { echo "no $(BEAM_BUILD)/5_grid.odb yet"; false; }
	mkdir -p $(dir $(BEAM_ABSTRACT))
	STAGE_IN=$(BEAM_BUILD)/5_grid.odb ABSTRACT_LEF=$(BEAM_ABSTRACT) \
		$(call layout,flow/arp_top/abstract.tcl,$(TOP_BUILD)/beam_abstract.log)

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top floorplan-check-top place-check-top ci-top-early beam-abstract-top flat-top gds-top
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/4_pins.odb
place-top: $(TOP_BUILD)/6_place.odb
cts-top: $(TOP_BUILD)/7_cts.odb
route-top: $(TOP_BUILD)/8_route.odb
final-top: $(TOP_BUILD)/9_final.odb

floorplan-check-top: $(TOP_BUILD)/4_pins.odb
	openroad -exit -no_init -threads $(THREADS) scripts/floorplan_check_top.tcl

# the same on the placed top, with its scan chains
place-check-top: $(TOP_BUILD)/6_place.odb
	CHECK_DEF=$(TOP_BUILD)/6_place.def CHECK_CHAINS=1 openroad -exit -no_init -threads $(THREADS) scripts/floorplan_check_top.tcl

# GDS of the top with the partition's own drawn in
TOP_GDS_CELLS := $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_short,$(vt))_220121a.gds)
$(TOP_BUILD)/9_final.gds: $(TOP_BUILD)/9_final.odb scripts/def_to_gds.py
	@test -f $(BEAM_BUILD)/9_final.gds || { echo "no $(BEAM_BUILD)/9_final.gds yet"; false; }
	cd $(TOP_BUILD) && klayout -zz -r $(CURDIR)/scripts/def_to_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(TOP_LEFS) $(abspath $(BEAM_LEF))" -rd gds="$(TOP_GDS_CELLS) $(abspath $(BEAM_BUILD)/9_final.gds)" \
		-rd design=9_final.def -rd out=9_final.gds > gds.log 2>&1 || { tail -20 gds.log; false; }
gds-top: $(TOP_BUILD)/9_final.gds

# picture of the routed top, with the partitions drawn as their abstracts
image-top: $(TOP_BUILD)/9_final.odb
	IMAGE_LEFS="$(TOP_LEFS) $(abspath $(BEAM_LEF))" IMAGE_DEF=$(TOP_BUILD)/9_final.def IMAGE_PNG=$$(realpath $(TOP_BUILD))/9_final.png \
		QT_QPA_PLATFORM=offscreen openroad -no_init -gui scripts/layout_image.tcl < /dev/null > $(TOP_BUILD)/image.log 2>&1 \
		|| { tail -20 $(TOP_BUILD)/image.log; false; }

# overview of the routed top with every partition's SRAMs, channels, strip and cells drawn in place
image-overview: $(TOP_BUILD)/9_final.odb
	@test -f $(BEAM_BUILD)/9_final.def || { echo "no $(BEAM_BUILD)/9_final.def yet"; false; }
	$(PYTHON_EXE) scripts/layout_overview.py $(TOP_BUILD)/9_final.def $(BEAM_BUILD)/9_final.def \
		$(PLATFORM_DIR)/lef/$(SRAM).lef $(TOP_BUILD)/overview.png 800

# flat timing across both levels, and each instance's boundary against the partition alone; it reads
# both levels' final databases as they stand and never starts the partition's build. The worst
# paths, boundary summaries, skew and clock insertion go to FLAT_DIR, with the excerpt written from
# them; make flat-excerpt copies that into runs/flat-timing.rst, so that a run leaves its checkout
# as it found it
FLAT_DIR := $(TOP_BUILD)/flat
FLAT_BEAM_DB := $(BEAM_BUILD)/9_final.odb
FLAT_BEAM_NETLIST := $(BEAM_BUILD)/final.v
FLAT_LEFS := $(sort $(TOP_LEFS) $(BEAM_LEFS))
flat_libs = $(sort $(call corner_libs,$1,$(TOP_VT)) $(call corner_libs,$1,$(BEAM_VT)))
flat_session = FLAT_CORNER=$$corner FLAT_DIR=$(FLAT_DIR) FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$$libs" \
	BEAM_NETLIST=$(FLAT_BEAM_NETLIST) BEAM_SPEF=$(FLAT_DIR)/arp_beam.spef \
	TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef \
	$(LAYOUT) -threads $(THREADS) -no_init -exit $1 > $2 2>&1
flat_corner_libs = case $$corner in ss) libs="$(call flat_libs,SS)";; tt) libs="$(call flat_libs,TT)";; \
	ff) libs="$(call flat_libs,FF)";; esac

flat-top: $(TOP_BUILD)/9_final.odb
	@test -f $(FLAT_BEAM_DB) || { echo "no $(FLAT_BEAM_DB) yet"; false; }
	mkdir -p $(FLAT_DIR)
	@echo "commit $$(git rev-parse HEAD) $$(git diff --quiet HEAD && echo clean || echo dirty)" | tee $(FLAT_DIR)/commit.txt
	STAGE_IN=$(FLAT_BEAM_DB) SPEF=$(FLAT_DIR)/arp_beam.spef \
		$(call layout,scripts/flat_extract.tcl,$(FLAT_DIR)/extract.log)
	@status=0; for mode in func shift; do for corner in ss ff; do \
		$(flat_corner_libs); \
		for level in beam top; do \
			FLAT_LEVEL=$$level FLAT_MODE=$$mode $(call flat_session,scripts/flat_timing.tcl,$(FLAT_DIR)/$${level}_$${mode}_$${corner}.log); \
			code=$$?; \
			grep -q "^flat timing $$mode $$corner:" $(FLAT_DIR)/$${level}_$${mode}_$${corner}.log || { tail -20 $(FLAT_DIR)/$${level}_$${mode}_$${corner}.log; exit 1; }; \
		done; \
		grep "^flat timing" $(FLAT_DIR)/top_$${mode}_$${corner}.log; \
		grep "^  worse" $(FLAT_DIR)/top_$${mode}_$${corner}.log | head -5; \
		[ $$code -eq 0 ] || status=1; \
		unclocked=; [ $$mode = func ] && unclocked="$(addprefix --unclocked ,$(SKEW_UNCLOCKED))"; \
		$(PYTHON) scripts/checks/clock_skew.py $(FLAT_DIR)/clock_arrivals_$${mode}_$${corner}.txt --limit $(SKEW_LIMIT) \
			--scene $$corner $$unclocked > $(FLAT_DIR)/skew_$${mode}_$${corner}.txt || status=1; \
		tail -1 $(FLAT_DIR)/skew_$${mode}_$${corner}.txt; \
	done; done; \
	for corner in ss tt ff; do \
		$(flat_corner_libs); \
		$(call flat_session,scripts/flat_clock.tcl,$(FLAT_DIR)/clock_$${corner}.log) \
			|| { tail -20 $(FLAT_DIR)/clock_$${corner}.log; exit 1; }; \
		grep "^clock insertion: $$corner all" $(FLAT_DIR)/clock_$${corner}.log; \
	done; \
	$(PYTHON) scripts/flat_excerpt.py $(FLAT_DIR) $(FLAT_DIR)/flat-timing.rst || status=1; \
	exit $$status

.PHONY: flat-excerpt
flat-excerpt:
	@test -f $(FLAT_DIR)/flat-timing.rst || { echo "no $(FLAT_DIR)/flat-timing.rst: run make flat-top"; false; }
	cp $(FLAT_DIR)/flat-timing.rst runs/flat-timing.rst

# what the early sign-off run reads at the top: the netlist, and the partition's stand-in abstract
# where its views are not written, as in CI
ci-top-early: $(TOP_BUILD)/synth.v $(if $(wildcard $(BEAM_VIEW_DIR)/arp_beam.lef),,beam-abstract-top)

# continuous integration: the functional sign-off checks of both levels, the partition through
# global placement with its equivalence and floorplan checks, the early sign-off runs of both
# levels, and the project's own model, schedule, unit and reset checks
CI_CORES ?= 8
UNIT_BENCHES := fp_mul fp_add fp_rsqrt fp_from_int

ci: ci-model ci-units ci-function ci-beam ci-early check-xprop

ci-model:
	$(PYTHON) -m pytest -q tests/model tests/engine/test_schedule.py
	$(PYTHON) gen/schedule.py --check

ci-units:
	@mkdir -p build/units; for unit in $(UNIT_BENCHES); do \
		verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(CI_CORES) -f tests/units/$$unit.f \
			--top-module $${unit}_tb -Mdir build/units/ci_$$unit -o $${unit}_tb > build/units/ci_$$unit.log 2>&1 \
			|| { tail -20 build/units/ci_$$unit.log; exit 1; }; \
		build/units/ci_$$unit/$${unit}_tb | grep "passed, "; \
		test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	done

# the functional checks of both levels, side by side
CI_FUNCTION_RUNS := $(BEAM_CONFIG):ci_beam:lock,design,bench,coverage,mutants $(TOP_CONFIG):ci_top:lock,design,bench,coverage,mutants
CI_FUNCTION_CORES ?= 8

ci-function:
	@mkdir -p build/signoff
	@status=0; pids=; \
	for run in $(CI_FUNCTION_RUNS); do \
		IFS=: read -r config out checks <<< "$$run"; \
		signoff run signoff/$$config.toml --only $$checks -j $(CI_FUNCTION_CORES) --out build/signoff/$$out \
			> build/signoff/$$out.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for run in $(CI_FUNCTION_RUNS); do IFS=: read -r config out checks <<< "$$run"; cat build/signoff/$$out.log; done; \
	exit $$status

ci-early: $(BEAM_BUILD)/6_place.odb ci-top-early
	signoff run signoff/$(BEAM_CONFIG).toml --early $(BEAM_BUILD)/6_place.def -j $(CI_CORES) --out build/signoff/ci_beam_early
	signoff run signoff/$(TOP_CONFIG).toml --early $(TOP_BUILD)/synth.v -j $(CI_CORES) --out build/signoff/ci_top_early

.PHONY: ci ci-model ci-units ci-function ci-early

include scripts/checks/checks.mk

# mutant survivors proved unobservable on the RTL of this checkout and of release 1.2, whose RTL
# comes from its tag
PROOF_JOBS ?= 8
PROOF_BUILD := build/proofs
.PHONY: proofs
proofs:
	rm -rf $(PROOF_BUILD)/release-1.2 && mkdir -p $(PROOF_BUILD)/release-1.2
	git archive v1.2 rtl | tar -x -C $(PROOF_BUILD)/release-1.2
	$(PYTHON) scripts/survivor_proofs.py --release-1.2 $(PROOF_BUILD)/release-1.2 --release-1.3 . \
		--jobs $(PROOF_JOBS) --build $(PROOF_BUILD)
	$(MAKE) proofs-reset-taint

# the sequencer's row reset term, by a taint simulation of the whole partition, and two variants
# of it, each of which must fail
ROW_ADMIT := assign admit = frame_cycle == '0 && head_valid && !head_user[3] && state_ready && (valid & frame_select) == '0
.PHONY: proofs-reset-taint
proofs-reset-taint:
	$(PYTHON) scripts/reset_taint.py --build $(PROOF_BUILD)
	$(PYTHON) scripts/reset_taint.py --build $(PROOF_BUILD) --name fault_row_reset_always --inject-always --expect fail
	$(PYTHON) scripts/reset_taint.py --build $(PROOF_BUILD) --name fault_row_admit_in_fill --expect fail \
		--mutate rtl/beam_sequencer.sv "$(ROW_ADMIT)" "$(subst state_ready && ,,$(ROW_ADMIT))"

# sign-off of both levels, after rebuilding every stage whose inputs changed. The partition runs
# side by side with the top's build, flat timing and own checks, and the top after its partition,
# whose verdict its levels check reads. A run that fails stops nothing, and the target fails at the
# end.
SIGNOFF_CORES ?= 6
TOP_SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS := build/signoff/status

# the partition's views are written during the run, after this make has read their names, so every
# later make is given them; the names would otherwise stay those of a checkout without views
BEAM_VIEW_VARS := BEAM_LEF=$(BEAM_VIEW_DIR)/arp_beam.lef BEAM_LIB_SS=$(BEAM_VIEW_DIR)/arp_beam_ss.lib \
	BEAM_LIB_FF=$(BEAM_VIEW_DIR)/arp_beam_ff.lib

signoff:
	@mkdir -p $(SIGNOFF_STATUS) && rm -f $(SIGNOFF_STATUS)/*
	@status=0; \
	$(MAKE) -j2 signoff-beam signoff-checks $(BEAM_VIEW_VARS) || status=1; \
	$(MAKE) signoff-top $(BEAM_VIEW_VARS) || status=1; \
	cat $(SIGNOFF_STATUS)/*.log; \
	for name in $(BEAM_CONFIG) $(TOP_CONFIG) checks; do \
		test -f $(SIGNOFF_STATUS)/$$name.pass || { echo "$$name did not pass"; status=1; }; \
	done; \
	exit $$status

signoff-beam: final-beam gds-beam views-beam
	signoff run signoff/$(BEAM_CONFIG).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_STATUS)/$(BEAM_CONFIG).log 2>&1 \
		&& touch $(SIGNOFF_STATUS)/$(BEAM_CONFIG).pass || true

signoff-top-build: final-beam gds-beam views-beam
	$(MAKE) final-top gds-top $(BEAM_VIEW_VARS)

signoff-top: signoff-top-build
	signoff run signoff/$(TOP_CONFIG).toml -j $(TOP_SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_STATUS)/$(TOP_CONFIG).log 2>&1 \
		&& touch $(SIGNOFF_STATUS)/$(TOP_CONFIG).pass || true

signoff-checks: signoff-top-build
	{ $(MAKE) flat-top $(BEAM_VIEW_VARS) && $(MAKE) checks $(BEAM_VIEW_VARS); } > $(SIGNOFF_STATUS)/checks.log 2>&1 \
		&& touch $(SIGNOFF_STATUS)/checks.pass || true

.PHONY: signoff signoff-beam signoff-top-build signoff-top signoff-checks handoff

# hand-off views of both levels from the final databases as they stand
# The GDS files and the partition's LEF and Liberty come from their own targets, and each must be
# newer than its source, so that a stale view is never handed off and no stage is started here.
HANDOFF := build/handoff
HANDOFF_BEAM_DB := $(BEAM_BUILD)/9_final
HANDOFF_BEAM := $(HANDOFF)/arp_beam
HANDOFF_TOP := $(HANDOFF)/arp_top
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_FINALS := $(HANDOFF_BEAM_DB).odb $(TOP_BUILD)/9_final.odb
HANDOFF_RECORDS := $(HANDOFF_WORK)/built
TOP_TT_LIBS := $(call corner_libs,TT,$(TOP_VT))
corner_name = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$1)))
flat_libs = $(sort $(TOP_$(call corner_name,$1)_LIBS) $(BEAM_$(call corner_name,$1)_LIBS))
handoff_record = $(PYTHON) scripts/handoff/manifest.py record --records $(HANDOFF_RECORDS) $@

# $(call handoff_take,FILE,SOURCE)
handoff_take = test -f $1 || { echo "no $1 yet"; false; }; \
	test $1 -nt $2 || { echo "$1 is older than $2"; false; }; \
	mkdir -p $(@D) && cp $1 $@

HANDOFF_BEAM_VIEWS := $(addprefix $(HANDOFF_BEAM)/arp_beam,.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach mode,func shift,$(foreach version,2 1,_$(mode)_budgets_v$(version).sdc)))
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/arp_top,.gds .lef .v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc)

# layout
$(HANDOFF_BEAM)/arp_beam.gds: $(HANDOFF_BEAM_DB).odb
	@$(call handoff_take,$(HANDOFF_BEAM_DB).gds,$(HANDOFF_BEAM_DB).def)
	@$(handoff_record)

$(HANDOFF_TOP)/arp_top.gds: $(TOP_BUILD)/9_final.odb $(HANDOFF_BEAM)/arp_beam.gds
	@test $(TOP_BUILD)/9_final.gds -nt $(HANDOFF_BEAM_DB).gds || { echo "$(TOP_BUILD)/9_final.gds is older than the partition's"; false; }
	@$(call handoff_take,$(TOP_BUILD)/9_final.gds,$(TOP_BUILD)/9_final.def)
	@$(handoff_record)

$(HANDOFF_BEAM)/arp_beam.lef: $(HANDOFF_BEAM_DB).odb
	@$(call handoff_take,$(BEAM_VIEW_DIR)/arp_beam.lef,$(HANDOFF_BEAM_DB).odb)
	@$(handoff_record)

$(HANDOFF_TOP)/arp_top.lef: $(TOP_BUILD)/9_final.odb flow/arp_top/block_lef.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	STAGE_IN=$< ABSTRACT_LEF=$@ $(call layout,flow/arp_top/block_lef.tcl,$(HANDOFF_WORK)/arp_top_lef.log)
	@$(handoff_record)

# netlists and parasitics
$(HANDOFF_BEAM)/arp_beam.v: $(HANDOFF_BEAM_DB).odb
	@$(call handoff_take,$(BEAM_BUILD)/final.v,$(BEAM_BUILD)/8_route.odb)
	@$(handoff_record)

$(HANDOFF_TOP)/arp_top.v: $(TOP_BUILD)/9_final.odb
	@$(call handoff_take,$(TOP_BUILD)/final.v,$(TOP_BUILD)/8_route.odb)
	@$(handoff_record)

$(HANDOFF_BEAM)/arp_beam_ss.spef: $(HANDOFF_BEAM_DB).odb scripts/flat_extract.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	STAGE_IN=$< SPEF=$@ $(call layout,scripts/flat_extract.tcl,$(HANDOFF_WORK)/arp_beam_spef.log)
	@$(handoff_record)

$(HANDOFF_BEAM)/arp_beam_tt.spef $(HANDOFF_BEAM)/arp_beam_ff.spef: $(HANDOFF_BEAM)/arp_beam_ss.spef
	cp $< $@
	@$(handoff_record)

$(HANDOFF_TOP)/arp_top_%.spef: $(TOP_BUILD)/9_final.odb
	@$(call handoff_take,$(TOP_BUILD)/final.spef,$(TOP_BUILD)/8_route.odb)
	@$(handoff_record)

# timing models, the partition's from its own target and the top's from the flat design
$(HANDOFF_BEAM)/arp_beam_%.lib: $(HANDOFF_BEAM_DB).odb
	@$(call handoff_take,$(BEAM_VIEW_DIR)/arp_beam_$*.lib,$(HANDOFF_BEAM_DB).odb)
	@$(handoff_record)

handoff_flat = VIEW_WORK=$(HANDOFF_WORK) VIEW_LEFS="$(FLAT_LEFS)" VIEW_LIBS="$(call flat_libs,$1)" \
	BEAM_NETLIST=$(BEAM_BUILD)/final.v BEAM_SPEF=$(HANDOFF_BEAM)/arp_beam_$1.spef \
	TOP_NETLIST=$(TOP_BUILD)/final.v TOP_SPEF=$(TOP_BUILD)/final.spef
HANDOFF_FLAT_INPUTS := $(HANDOFF_FINALS) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BEAM)/arp_beam_$(corner).spef) \
	flow/arp_top/flat.tcl constraints/arp_top/func.sdc

$(HANDOFF_TOP)/arp_top_%.lib: $(HANDOFF_FLAT_INPUTS) flow/arp_top/views.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	VIEW_CORNER=$* VIEW_DIR=$(@D) $(call handoff_flat,$*) \
		$(call layout,flow/arp_top/views.tcl,$(HANDOFF_WORK)/arp_top_$*_lib.log)
	@$(handoff_record)

# constraints resolved on the routed clock tree, each mode in a session of its own
$(HANDOFF_BEAM)/arp_beam_%.sdc: $(HANDOFF_BEAM_DB).odb $(HANDOFF_BEAM)/arp_beam_ss.spef flow/handoff/sdc.tcl $(BEAM_SDC_ALL)
	mkdir -p $(HANDOFF_WORK)
	SDC_LIBS="$(BEAM_SS_LIBS)" STAGE_IN=$< SDC_SPEF=$(HANDOFF_BEAM)/arp_beam_ss.spef \
		SDC_IN=constraints/arp_beam/$(firstword $(subst _, ,$*)).sdc SDC_BUDGETS=$(subst v,,$(lastword $(subst _, ,$*))) SDC_OUT=$@ \
		$(call layout,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/arp_beam_$*_sdc.log)
	@$(handoff_record)

$(HANDOFF_TOP)/arp_top_%.sdc: $(TOP_BUILD)/9_final.odb flow/handoff/sdc.tcl $(TOP_SDC_ALL)
	mkdir -p $(@D) $(HANDOFF_WORK)
	SDC_LIBS="$(TOP_SS_LIBS) $(BEAM_VIEW_DIR)/arp_beam_ss.lib" STAGE_IN=$< SDC_SPEF=$(TOP_BUILD)/final.spef \
		SDC_IN=constraints/arp_top/$*.sdc SDC_BUDGETS= SDC_OUT=$@ \
		$(call layout,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/arp_top_$*_sdc.log)
	@$(handoff_record)

# records beside the views: the partition's budgets and their record, and the flat run's excerpt,
# which must come from the same final databases as the views
HANDOFF_NOTES := $(HANDOFF)/records
HANDOFF_NOTE_FILES := $(addprefix $(HANDOFF_NOTES)/,arp_beam_budgets.rst arp_beam_budgets_1g_v1.sdc \
	arp_beam_budgets_1g_v2.sdc flat-timing.rst)

$(HANDOFF_NOTES)/arp_beam_budgets.rst: constraints/arp_beam/budgets.rst
	mkdir -p $(@D) && cp $< $@
	@$(handoff_record)

$(HANDOFF_NOTES)/arp_beam_budgets_1g_%.sdc: constraints/arp_beam/budgets_1g_%.sdc
	mkdir -p $(@D) && cp $< $@
	@$(handoff_record)

$(HANDOFF_NOTES)/flat-timing.rst: $(HANDOFF_FINALS)
	@$(call handoff_take,$(FLAT_DIR)/flat-timing.rst,$(TOP_BUILD)/9_final.def)
	@$(handoff_record)

$(HANDOFF)/MANIFEST: $(HANDOFF_BEAM_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_NOTE_FILES) scripts/handoff/manifest.py
	$(PYTHON) scripts/handoff/manifest.py write --records $(HANDOFF_RECORDS) --root $(HANDOFF) \
		$(HANDOFF_BEAM_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_NOTE_FILES) > $@.new
	mv $@.new $@

# flat timing at the top's ports for the check against the slow model, at the 5 fF outside load
# of the top's constraints
HANDOFF_PORTS := $(HANDOFF_WORK)/arp_top_ports_ss.txt
HANDOFF_LOAD := 5
$(HANDOFF_PORTS): $(HANDOFF_FLAT_INPUTS) flow/arp_top/port_timing.tcl
	mkdir -p $(HANDOFF_WORK)
	VIEW_CORNER=ss PORT_LOAD=$(HANDOFF_LOAD) PORT_TABLE=$@ $(call handoff_flat,ss) \
		$(call layout,flow/arp_top/port_timing.tcl,$(HANDOFF_WORK)/arp_top_ports_ss.log)

# one check of every view
# rst_n is asynchronous, with a maximum delay and no hold check in the top's constraints, which a
# Liberty arc can't carry, so its arc is left out of the comparison. The kit's SRAM has a LEF and no
# layout, so its cell stays empty in both GDS files. The model may differ from flat timing by 10 ps
# at a port, under 1% of the period and a third of the 30 ps skew window of the port budgets.
HANDOFF_TOLERANCE := 10
handoff: $(HANDOFF)/MANIFEST $(HANDOFF_PORTS) scripts/handoff/check.py scripts/handoff/views.py scripts/handoff/records.py
	@{ status=0; \
	$(PYTHON) scripts/handoff/check.py arp_beam --def $(HANDOFF_BEAM_DB).def --manifest $(HANDOFF)/MANIFEST \
		--lef $(HANDOFF_BEAM)/arp_beam.lef --liberty $(filter %.lib,$(HANDOFF_BEAM_VIEWS)) \
		--netlist $(HANDOFF_BEAM)/arp_beam.v --spef $(filter %.spef,$(HANDOFF_BEAM_VIEWS)) \
		--sdc $(filter %.sdc,$(HANDOFF_BEAM_VIEWS)) --gds $(HANDOFF_BEAM)/arp_beam.gds --empty-cells $(SRAM) || status=1; \
	$(PYTHON) scripts/handoff/check.py arp_top --def $(TOP_BUILD)/9_final.def --manifest $(HANDOFF)/MANIFEST \
		--lef $(HANDOFF_TOP)/arp_top.lef --supply-layers M8 M9 --liberty $(filter %.lib,$(HANDOFF_TOP_VIEWS)) \
		--no-hold rst_n --ports $(HANDOFF_PORTS) --tolerance $(HANDOFF_TOLERANCE) --untimed rst_n \
		--netlist $(HANDOFF_TOP)/arp_top.v --instances $(foreach index,0 1 2 3 4 5 6 7,u_beam$(index):arp_beam) \
		--spef $(filter %.spef,$(HANDOFF_TOP_VIEWS)) --sdc $(filter %.sdc,$(HANDOFF_TOP_VIEWS)) \
		--gds $(HANDOFF_TOP)/arp_top.gds --empty-cells $(SRAM) || status=1; \
	$(PYTHON) scripts/handoff/records.py --manifest $(HANDOFF)/MANIFEST --flat $(HANDOFF_NOTES)/flat-timing.rst \
		$(HANDOFF_NOTE_FILES) || status=1; \
	exit $$status; } 2>&1 | tee $(HANDOFF_WORK)/check.txt; exit $${PIPESTATUS[0]}

.NOTPARALLEL: handoff $(HANDOFF)/MANIFEST
