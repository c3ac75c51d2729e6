set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)

# both levels at this corner alone
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# both routed netlists linked flat, with each partition's parasitics under its instance
read_verilog $::env(BEAM_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier arp_top
read_spef $::env(TOP_SPEF)
foreach instance {u_beam0 u_beam1 u_beam2 u_beam3 u_beam4 u_beam5 u_beam6 u_beam7} {
    read_spef -path $instance $::env(BEAM_SPEF)
}

# functional constraints without outside drivers
# write_timing_model would count the clock port's driving cell into every arc, and the chip
# drives each port itself, so a copy of the SDC leaves out the set_driving_cell line
set source [open constraints/arp_top/func.sdc]
set constraints [read $source]
close $source
if {[regsub -all -line {^set_driving_cell .*$} $constraints {} constraints] != 1} {
    error "views: expected one set_driving_cell line in constraints/arp_top/func.sdc"
}
set views_sdc $work/arp_top_func_no_drivers.sdc
set copy [open $views_sdc w]
puts -nonewline $copy $constraints
close $copy

# scan_en is left free, as in the partition's views, so that the model holds the scan paths too
set ::scan_en_free 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
