source flow/arp_top/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set clock_master [[ord::get_db] findMaster $clock_buffer]

proc clock_buffer {name x y input} {
    set inst [odb::dbInst_create $::block $::clock_master $name]
    $inst setLocation [expr {round($x * $::dbu - [$::clock_master getWidth] / 2)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $::block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# the spine's middle, the partitions' clock pins and the die's centre
set dbu [$block getDbUnitsPerMicron]
set spine_low [lindex [bounds u_beam0] 2]
set spine_high [lindex [bounds u_beam4] 0]
set middle [expr {($spine_low + $spine_high) / 2}]
set pin_y {}
foreach position {0 1 2 3} {
    lassign [[[$block findInst u_beam$position] findITerm clk] getAvgXY] found x y
    lappend pin_y [expr {$y / double($dbu)}]
}
set centre [expr {([lindex $pin_y 1] + [lindex $pin_y 2]) / 2}]

# every sink leaves the port's net before the tree is drawn
set root [[$block findBTerm clk] getNet]
set sinks [$root getITerms]
foreach iterm $sinks {
    $iterm disconnect
}

# trunk from the port up the spine's middle to the centre
set steps [expr {int(ceil($centre / $trunk_step))}]
set net [clock_buffer clock_trunk_0 $middle 1.0 $root]
for {set step 1} {$step <= $steps} {incr step} {
    set net [clock_buffer clock_trunk_$step $middle [expr {$centre * $step / $steps}] $net]
}

# H-tree: halves, then quarters up and down the spine, then across to both columns
set taps {}
foreach half {0 1} {
    set quarter_y [expr {([lindex $pin_y [expr {2 * $half}]] + [lindex $pin_y [expr {2 * $half + 1}]]) / 2}]
    set half_net [clock_buffer clock_half_$half $middle $quarter_y $net]
    foreach quarter {0 1} {
        set position [expr {2 * $half + $quarter}]
        set row_y [lindex $pin_y $position]
        set row_net [clock_buffer clock_row_$position $middle $row_y $half_net]
        dict set taps $position [clock_buffer clock_tap_$position [expr {$spine_low + $tap_inset}] $row_y $row_net]
        dict set taps [expr {$position + 4}] [clock_buffer clock_tap_[expr {$position + 4}] [expr {$spine_high - $tap_inset}] $row_y $row_net]
    }
}

# each partition on its own tap, each of the top's sinks on the nearest tap
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        regexp {u_beam([0-7])} [$inst getName] -> position
    } else {
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set side [expr {$x < $middle ? 0 : 4}]
        set best 0
        foreach row {0 1 2 3} {
            if {abs($y - [lindex $pin_y $row]) < abs($y - [lindex $pin_y $best])} {
                set best $row
            }
        }
        set position [expr {$side + $best}]
    }
    $iterm connect [dict get $taps $position]
}
foreach position {0 1 2 3 4 5 6 7} {
    puts "clock tap $position: [llength [[dict get $taps $position] getITerms]] pins"
}
detailed_placement

# trees below the taps only, balanced against each partition's own insertion delay
clock_tree_synthesis -clk_nets [lmap position {0 1 2 3 4 5 6 7} { [dict get $taps $position] getName }] \
    -root_buf $clock_buffer -buf_list $clock_cells -max_skew $clock_max_skew

# constraints again with the tree in place, so that the port budgets follow it
set ::clock_tree_built 1
read_sdc constraints/arp_top/func.sdc
estimate_parasitics -placement

set record [open $build/clock.txt w]
foreach corner {ss ff} {
    puts $record [format "mean_arrival_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $record
puts [exec cat $build/clock.txt]
report_clock_skew -digits 1
report_clock_latency -digits 1

# timing repair behind the tree
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_design_area

save_stage $stage
