source flow/arp_top/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# until the tree is built the top's registers take the partition's own insertion delay from its slow
# view, as the tree will give them, so that paths at the partitions' pins are timed as they will be
set insertion 0.0
if {$::env(BEAM_LIB_SS) ne ""} {
    set view [read [open $::env(BEAM_LIB_SS)]]
    set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)} $view]
    if {[llength $paths] != 4} {
        error "no clock tree paths in the partition's slow view"
    }
    set insertion [expr {([lindex $paths 1] + [lindex $paths 3]) / 2}]
}
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend registers $pin
    }
}
set_clock_latency $insertion $registers
puts [format "placement: %d registers of the top at %.1f ps of insertion" [llength $registers] $insertion]

# global placement of the spine's and strips' cells
global_placement -timing_driven -density $place_density
save_stage 6_1_global

# chains by location, ties beside their loads, a buffer at every port
source flow/arp_top/stitch.tcl
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
buffer_ports -inputs -outputs

# the live feedthrough, which runs straight into u_beam0, gets its input buffers in the west strip
set buffered 0
foreach bterm [$block getBTerms] {
    if {![string match ft_in* [$bterm getName]]} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -net [$bterm getName] -buffer_cell $port_buffer -location [list [expr {$strip / 2}] [ord::dbu_to_microns $y]] \
        -buffer_name ft_in_buffer -net_name ft_in_buffered
    incr buffered
}
puts "feedthrough input buffers: $buffered"

# slew, load and fanout repair, then legal places
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# ideal clocks until the tree is built
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $stage
