include tools/checks.mk

CHECK_BUILD := build/checks
CHECK_SCRIPTS := scripts/checks

.PHONY: checks check-xprop check-xprop-netlist check-scan-beam check-scan-top check-slvt-beam check-slvt check-skew
checks: check-xprop check-xprop-netlist check-scan-beam check-scan-top check-slvt check-skew

# cell models: the kit's Verilog covers the regular threshold only, and the others differ in name alone
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS_R := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v))
CELL_MODELS_L := $(patsubst $(CELL_MODEL_DIR)/%,$(CHECK_BUILD)/cells/%,$(subst _RVT_,_LVT_,$(CELL_MODELS_R)))
CELL_MODELS_SL := $(patsubst $(CELL_MODEL_DIR)/%,$(CHECK_BUILD)/cells/%,$(subst _RVT_,_SLVT_,$(CELL_MODELS_R)))
CELL_MODELS := $(CELL_MODELS_R) $(CELL_MODELS_L) $(CELL_MODELS_SL)

$(CHECK_BUILD)/cells/%.v:
	@test -n "$(CELL_MODELS_R)" || { echo "no cell models in $(CELL_MODEL_DIR)"; false; }
	mkdir -p $(@D)
	flavour=$(if $(findstring _SLVT_,$*),SL,L); \
	sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$$flavour/" \
		$(CELL_MODEL_DIR)/$(subst _SLVT_,_RVT_,$(subst _LVT_,_RVT_,$*)).v > $@

SIM_RAM ?= sim/fakeram_256x128.v
SIM_MODELS := $(SIM_RAM) sim/ICGx1_ASAP7_75t_R.v

# unknown control outputs after reset, on the RTL
XPROP_RESET_PIPELINE ?= 2
XPROP_RTL := $(BEAM_RTL) $(filter-out $(BEAM_RTL),$(TOP_RTL))
XPROP_PARAMETERS := $(call sim_parameters,RESET_PIPELINE=$(XPROP_RESET_PIPELINE))

check-xprop: $(XPROP_RTL) $(SIM_MODELS) $(CHECK_SCRIPTS)/xprop_tb.sv
	mkdir -p $(CHECK_BUILD)/xprop_rtl
	$(call simulate,xprop_tb,$(XPROP_PARAMETERS),$(XPROP_RTL) $(SIM_MODELS) $(CHECK_SCRIPTS)/xprop_tb.sv,$(CHECK_BUILD)/xprop_rtl/sim.log); \
	$(PYTHON) $(CHECK_SCRIPTS)/sim_result.py $(CHECK_BUILD)/xprop_rtl/sim.log XPROP --status $$?

# the same with every partition as its synthesized netlist
XPROP_NETLIST ?= $(BEAM_BUILD)/synth.v
XPROP_TOP_RTL := $(filter-out rtl/arp_beam.sv,$(TOP_RTL))

check-xprop-netlist: $(XPROP_NETLIST) $(XPROP_TOP_RTL) $(CELL_MODELS) $(SIM_RAM) $(CHECK_SCRIPTS)/xprop_tb.sv
	mkdir -p $(CHECK_BUILD)/xprop_netlist
	$(call simulate,xprop_tb,$(sim_netlist) $(XPROP_PARAMETERS),$(XPROP_TOP_RTL) $(XPROP_NETLIST) \
		$(CELL_MODELS) $(SIM_RAM) $(CHECK_SCRIPTS)/xprop_tb.sv,$(CHECK_BUILD)/xprop_netlist/sim.log); \
	$(PYTHON) $(CHECK_SCRIPTS)/sim_result.py $(CHECK_BUILD)/xprop_netlist/sim.log XPROP --status $$?

# scan shift through every chain of the stitched partition: chains traced in the netlist, then shifted
SCAN_BEAM_NETLIST ?= $(firstword $(wildcard $(BEAM_BUILD)/final.v) $(BEAM_BUILD)/6_place.v)
SCAN_BEAM_BUILD := $(CHECK_BUILD)/scan_arp_beam

check-scan-beam: $(SCAN_BEAM_NETLIST) $(CELL_MODELS) $(SIM_RAM) $(CHECK_SCRIPTS)/scan_tb.sv
	mkdir -p $(SCAN_BEAM_BUILD)
	$(PYTHON) $(CHECK_SCRIPTS)/scan_chains.py --netlist $(SCAN_BEAM_NETLIST) --top arp_beam \
		--parameters $(SCAN_BEAM_BUILD)/scan_chains.svh --instance $(SCAN_BEAM_BUILD)/scan_dut.svh \
		| tee $(SCAN_BEAM_BUILD)/chains.txt; exit $${PIPESTATUS[0]}
	$(call simulate,scan_tb,$(sim_netlist) $(call sim_include,$(SCAN_BEAM_BUILD)),$(CELL_MODELS) \
		$(SIM_RAM) $(SCAN_BEAM_NETLIST) $(CHECK_SCRIPTS)/scan_tb.sv,$(SCAN_BEAM_BUILD)/sim.log); \
	status=$$?; sed -n '/^chain length/,/^SCAN SHIFT/p' $(SCAN_BEAM_BUILD)/sim.log; \
	$(PYTHON) $(CHECK_SCRIPTS)/sim_result.py $(SCAN_BEAM_BUILD)/sim.log "SCAN SHIFT" --status $$status

# share of SLVT cells at each level and in total
stage_file = $(firstword $(wildcard $(foreach stage,$2,$1/$(stage).def)) $1/synth.v)
SLVT_BEAM ?= $(call stage_file,$(BEAM_BUILD),9_final 8_route 7_cts 6_place)
SLVT_TOP ?= $(call stage_file,$(TOP_BUILD),9_final 8_route 7_cts 6_place)
SLVT_LIMIT ?= 25

check-slvt-beam:
	$(PYTHON) $(CHECK_SCRIPTS)/vt_share.py --limit $(SLVT_LIMIT) --macro $(SRAM) --level arp_beam=$(SLVT_BEAM)

check-slvt:
	$(PYTHON) $(CHECK_SCRIPTS)/vt_share.py --limit $(SLVT_LIMIT) --macro $(SRAM) --level arp_beam=$(SLVT_BEAM) \
		--level arp_top=$(SLVT_TOP) --top arp_top
