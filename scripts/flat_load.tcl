set inputs [list $::env(BEAM_NETLIST) $::env(BEAM_SPEF)]
if {$level eq "top"} {
    lappend inputs $::env(TOP_NETLIST) $::env(TOP_SPEF)
}
foreach file $inputs {
    if {![file exists $file]} {
        error "flat timing: $file is missing"
    }
}
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# the partition alone under its own constraints, or the top with every instance of it
set ::clock_tree_built 1
read_verilog $::env(BEAM_NETLIST)
if {$level eq "beam"} {
    link_design arp_beam
    read_spef $::env(BEAM_SPEF)
    read_sdc constraints/arp_beam/$mode.sdc
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design -hier arp_top
    read_spef $::env(TOP_SPEF)
    foreach instance $instances {
        read_spef -path $instance $::env(BEAM_SPEF)
    }
    read_sdc constraints/arp_top/$mode.sdc
}
set_propagated_clock [all_clocks]
