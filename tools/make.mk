# synthesis, layout and equivalence as run on this team's machines

SYNTHESIS_VERSION := gatesyn 0.19.0
LAYOUT_VERSION := laypnr 0.25.0
EQUIVALENCE_VERSION := eqcheck 0.14.0

SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck

THREADS ?= 4

# $(call synthesize,TOP,NETLIST,STAGES,LOG)
synthesize = $(SYNTHESIS) tools/synth.tcl $1 $2 $3 > $4 2>&1 || { tail -40 $4; false; }

# $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) -threads $(THREADS) -no_init -exit $1 > $2 2>&1 || { tail -40 $2; false; }

# $(call equivalence_reference,TOP,RTL,REFERENCE,LOG)
equivalence_reference = $(SYNTHESIS) ref --top $1 $(addprefix --lib ,$(SYNTH_LIBS)) \
	--remove-port 'scan_out' -o $3 $2 > $4 2>&1 || { tail -40 $4; false; }

# $(call equivalence,FOLDER,JOB,LOG): run in the real folder, inputs one folder below
equivalence = cd $(realpath $1) && $(EQUIVALENCE) --config $2 > $3 2>&1 || { tail -40 $3; false; }
