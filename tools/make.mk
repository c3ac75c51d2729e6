# synthesis, layout and equivalence as run on this team's machines

SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck

THREADS ?= 4
EQUIVALENCE_WALL_S ?= 1200

# $(call synthesize,TOP,NETLIST,STAGES,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl $1 $2 $3 > $4 2>&1 || { tail -40 $4; false; }

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -threads $(THREADS) -no_init -exit $1 > $2 2>&1 || { tail -40 $2; false; }

# $(call equivalence_reference,TOP,RTL,REFERENCE,LOG): scan outputs are tied in the RTL and
# stitched in the layout, so they are compared in neither
equivalence_reference = $(SYNTHESIS) ref --top $1 -G MULTIPLIERS=$(MULTIPLIERS) $(addprefix --lib ,$(SYNTH_LIBS)) \
	--remove-port scan_out -o $3 $2 > $4 2>&1 || { tail -40 $4; false; }

# $(call equivalence_job,TOP,JOB): inputs under in/, functional mode with scan_en held low
equivalence_job = { \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$1'"; \
	echo "verilog_design2_top: '$1'"; \
	echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]"; \
	echo "mode: replace"; \
	echo "golden_x: free"; \
	echo "coarse_cells: true"; \
	echo "clock: ['clk']"; \
	echo "constants: {scan_en: 0}"; \
	echo "hints: ['in/stages']"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	echo "report_json: 'report.json'"; \
	} > $2
comma := ,
empty :=
space := $(empty) $(empty)

# $(call equivalence,FOLDER,JOB,LOG): run in the real folder, inputs one folder below
equivalence = cd "$$(realpath $1)" && $(EQUIVALENCE) --config $2 > $3 2>&1 || { tail -40 $3; false; }
