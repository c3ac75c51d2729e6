lassign $argv top netlist stages

set_thread_count $::env(THREADS)

read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# registers pair by name with the RTL for the sign-off's register-level checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter MULTIPLIERS=$::env(MULTIPLIERS) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
