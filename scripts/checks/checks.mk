include tools/checks.mk

CHECK_BUILD := build/checks
CHECK_SCRIPTS := scripts/checks

.PHONY: checks check-xprop check-xprop-netlist check-scan-beam check-scan-top check-slvt-beam check-slvt \
	check-skew-beam check-skew
checks: check-xprop check-xprop-netlist check-scan-beam check-scan-top check-slvt check-skew

# cell models: the kit's Verilog covers the regular threshold only, and the others differ in name alone
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS_R := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_MODELS := $(CELL_MODELS_R) $(foreach flavour,L SL,$(patsubst $(CELL_MODEL_DIR)/%,$(CHECK_BUILD)/cells/$(flavour)/%,$(CELL_MODELS_R)))

$(CHECK_BUILD)/cells/L/%.v: $(CELL_MODEL_DIR)/%.v
	mkdir -p $(@D)
	sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1L/' $< > $@

$(CHECK_BUILD)/cells/SL/%.v: $(CELL_MODEL_DIR)/%.v
	mkdir -p $(@D)
	sed -E 's/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1SL/' $< > $@

SIM_RAM ?= sim/fakeram_256x128.v
SIM_MODELS := $(SIM_RAM) sim/ICGx1_ASAP7_75t_R.v

# unknown control outputs after reset, on the RTL
XPROP_RTL := $(BEAM_RTL) $(filter-out $(BEAM_RTL),$(TOP_RTL))

check-xprop: $(XPROP_RTL) $(SIM_MODELS) $(CHECK_SCRIPTS)/xprop_tb.sv
	mkdir -p $(CHECK_BUILD)/xprop_rtl
	$(call simulate,xprop_tb,,$(XPROP_RTL) $(SIM_MODELS) $(CHECK_SCRIPTS)/xprop_tb.sv,$(CHECK_BUILD)/xprop_rtl/sim.log); \
	$(PYTHON) $(CHECK_SCRIPTS)/sim_result.py $(CHECK_BUILD)/xprop_rtl/sim.log XPROP --status $$?

# the same with every partition as its synthesized netlist
XPROP_NETLIST ?= $(BEAM_BUILD)/synth.v
XPROP_TOP_RTL := $(filter-out rtl/arp_beam.sv,$(TOP_RTL))

check-xprop-netlist: $(XPROP_NETLIST) $(XPROP_TOP_RTL) $(CELL_MODELS) $(SIM_RAM) $(CHECK_SCRIPTS)/xprop_tb.sv
	mkdir -p $(CHECK_BUILD)/xprop_netlist
	$(call simulate,xprop_tb,$(sim_netlist),$(XPROP_TOP_RTL) $(XPROP_NETLIST) \
		$(CELL_MODELS) $(SIM_RAM) $(CHECK_SCRIPTS)/xprop_tb.sv,$(CHECK_BUILD)/xprop_netlist/sim.log); \
	$(PYTHON) $(CHECK_SCRIPTS)/sim_result.py $(CHECK_BUILD)/xprop_netlist/sim.log XPROP --status $$?

# scan shift through every chain: chains traced in the stitched netlist, then shifted in simulation
# $(call scan_check,TOP,NETLISTS,FOLDER)
define scan_check
	mkdir -p $3
	$(PYTHON) $(CHECK_SCRIPTS)/scan_chains.py $(addprefix --netlist ,$2) --top $1 \
		--parameters $3/scan_chains.svh --instance $3/scan_dut.svh | tee $3/chains.txt; exit $${PIPESTATUS[0]}
	$(call simulate,scan_tb,$(sim_netlist) $(call sim_include,$3),$(CELL_MODELS) $(SIM_RAM) $2 \
		$(CHECK_SCRIPTS)/scan_tb.sv,$3/sim.log); \
	status=$$?; sed -n '/^chain length/,/^SCAN SHIFT/p' $3/sim.log; \
	$(PYTHON) $(CHECK_SCRIPTS)/sim_result.py $3/sim.log "SCAN SHIFT" --status $$status
endef

newest = $(firstword $(wildcard $(foreach stage,$2,$1/$(stage).$3)))
SCAN_BEAM_NETLIST ?= $(firstword $(wildcard $(BEAM_BUILD)/final.v) $(BEAM_BUILD)/6_place.v)

check-scan-beam: $(SCAN_BEAM_NETLIST) $(CELL_MODELS) $(SIM_RAM) $(CHECK_SCRIPTS)/scan_tb.sv
	$(call scan_check,arp_beam,$(SCAN_BEAM_NETLIST),$(CHECK_BUILD)/scan_arp_beam)

# the top's stages write no netlist before the last, so one is written from the newest stitched DEF
SCAN_TOP_DEF ?= $(call newest,$(TOP_BUILD),9_final 8_route 7_cts 6_place,def)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(TOP_BUILD)/final.v) $(CHECK_BUILD)/scan_arp_top/arp_top.v)

$(CHECK_BUILD)/scan_arp_top/arp_top.v: $(SCAN_TOP_DEF) $(BEAM_LEF) $(CHECK_SCRIPTS)/def_netlist.tcl
	@test -n "$(SCAN_TOP_DEF)" || { echo "no stitched DEF of arp_top in $(TOP_BUILD)"; false; }
	mkdir -p $(@D)
	NETLIST_LEFS="$(TOP_LEFS) $(BEAM_LEF)" NETLIST_DEF=$(SCAN_TOP_DEF) NETLIST_OUT=$@ \
		openroad -no_init -exit -threads $(THREADS) $(CHECK_SCRIPTS)/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -20 $(@D)/netlist.log; rm -f $@; false; }

check-scan-top: $(SCAN_TOP_NETLIST) $(SCAN_BEAM_NETLIST) $(CELL_MODELS) $(SIM_RAM) $(CHECK_SCRIPTS)/scan_tb.sv
	$(call scan_check,arp_top,$(SCAN_TOP_NETLIST) $(SCAN_BEAM_NETLIST),$(CHECK_BUILD)/scan_arp_top)

# share of SLVT cells at each level and in total
SLVT_BEAM ?= $(firstword $(call newest,$(BEAM_BUILD),9_final 8_route 7_cts 6_place,def) $(BEAM_BUILD)/synth.v)
SLVT_TOP ?= $(firstword $(call newest,$(TOP_BUILD),9_final 8_route 7_cts 6_place,def) $(TOP_BUILD)/synth.v)
SLVT_LIMIT ?= 25

check-slvt-beam:
	$(PYTHON) $(CHECK_SCRIPTS)/vt_share.py --limit $(SLVT_LIMIT) --macro $(SRAM) --level arp_beam=$(SLVT_BEAM)

check-slvt:
	$(PYTHON) $(CHECK_SCRIPTS)/vt_share.py --limit $(SLVT_LIMIT) --macro $(SRAM) --level arp_beam=$(SLVT_BEAM) \
		--level arp_top=$(SLVT_TOP) --top arp_top

# clock skew over every register and memory clock pin; each corner's flat timing session writes its
# report by sourcing scripts/checks/clock_arrivals.tcl
SKEW_REPORT ?= $(TOP_BUILD)/flat/clock_arrivals_func_ss.txt $(TOP_BUILD)/flat/clock_arrivals_func_ff.txt
SKEW_LIMIT ?= 100
SKEW_SCENES ?= ss ff

# the feedthrough flops of u_beam1 to u_beam7 sit behind a clock gate whose enable is tied low, so
# they have no clock in the functional mode
SKEW_UNCLOCKED := u_beam[1-7]/u_feedthrough.*

check-skew:
	$(PYTHON) $(CHECK_SCRIPTS)/clock_skew.py $(SKEW_REPORT) --limit $(SKEW_LIMIT) $(addprefix --scene ,$(SKEW_SCENES)) \
		$(addprefix --unclocked ,$(SKEW_UNCLOCKED))

# the partition's own part, from its newest DEF with a clock tree
SKEW_BEAM_DEF ?= $(call newest,$(BEAM_BUILD),9_final 8_route 7_cts,def)

check-skew-beam: $(CHECK_SCRIPTS)/beam_arrivals.tcl $(CHECK_SCRIPTS)/clock_arrivals.tcl
	@test -n "$(SKEW_BEAM_DEF)" || { echo "no DEF of arp_beam with a clock tree in $(BEAM_BUILD)"; false; }
	mkdir -p $(CHECK_BUILD)/skew_arp_beam
	ARRIVALS_DEF=$(SKEW_BEAM_DEF) ARRIVALS_OUT=$(CHECK_BUILD)/skew_arp_beam/clock_arrivals.txt \
		openroad -no_init -exit -threads $(THREADS) $(CHECK_SCRIPTS)/beam_arrivals.tcl \
		> $(CHECK_BUILD)/skew_arp_beam/arrivals.log 2>&1 || { tail -20 $(CHECK_BUILD)/skew_arp_beam/arrivals.log; false; }
	$(PYTHON) $(CHECK_SCRIPTS)/clock_skew.py $(CHECK_BUILD)/skew_arp_beam/clock_arrivals.txt --limit $(SKEW_LIMIT) \
		$(addprefix --scene ,$(SKEW_SCENES))
