# the simulator of the project's own checks, in four states with every register unknown at the start

SIMULATOR = poppy
CHECK_TIMEOUT_S ?= 1800

# $(call simulate,TOP,OPTIONS,FILES,LOG): the log gets everything, the exit status is the simulator's
simulate = timeout $(CHECK_TIMEOUT_S) $(SIMULATOR) sim --top $1 $2 $3 > $4 2>&1

# $(call sim_include,FOLDER)
sim_include = +incdir+$1

# cell models run without their timing, so a netlist starts from unknown and settles in zero delay
sim_netlist = -nospecify
