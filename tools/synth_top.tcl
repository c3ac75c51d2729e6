lassign $argv netlist

set_thread_count $::env(THREADS)

# slow corner, with the partition's timing view once it is written
read_liberty {*}$::env(TOP_SS_LIBS)
if {$::env(BEAM_LIB_SS) ne ""} {
    read_liberty $::env(BEAM_LIB_SS)
}

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the layout swaps to SDFH
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# registers pair by name with the RTL, and the reset pipelines stay one beside each register group
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top arp_top -blackbox arp_beam {*}$::env(TOP_RTL)
read_sdc -read_dir $::env(SIGNOFF_HOME) constraints/arp_top/func.sdc

synthesize
report_results
report_cell_usage
write_netlist $netlist

set own [llength [get_cells * -filter "ref_name != arp_beam"]]
set limit [expr {24000 * 3 / 2}]
puts "synth-top: $own cells of the top's own logic, limit $limit"
if {$own > $limit} {
    error "the top's own logic has $own cells, over the limit of $limit"
}
