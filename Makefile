include tools/make.mk

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME := $(patsubst %/bin/signoff,%,$(realpath $(shell command -v signoff)))
PYTHON ?= python3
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
$(eval $(call beam_stage,7_cts,$(BEAM_BUILD)/6_place.odb))
$(eval $(call beam_stage,8_route,$(BEAM_BUILD)/7_cts.odb))
$(eval $(call beam_stage,9_final,$(BEAM_BUILD)/8_route.odb))

.PHONY: synth-beam floorplan-beam place-beam cts-beam route-beam final-beam
floorplan-beam: $(BEAM_BUILD)/5_grid.odb
place-beam: $(BEAM_BUILD)/6_place.odb
cts-beam: $(BEAM_BUILD)/7_cts.odb
route-beam: $(BEAM_BUILD)/8_route.odb
final-beam: $(BEAM_BUILD)/9_final.odb
