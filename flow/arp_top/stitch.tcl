proc reaches_port {net port} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![[$driver getMaster] isCore] || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# the top's scan flops, each chain ending beside the scan input of the first partition that it feeds
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] < 2 * $scan_chains} {
    error "only [llength $flops] scan flops for $scan_chains chains"
}

# the flop nearest each scan input of that partition closes the chain
set first_beam u_beam[lindex $scan_beam_order 0]
set beam [$block findInst $first_beam]
set lasts {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [[$beam findITerm "scan_in\[$chain\]"] getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 1e18
    foreach inst $flops {
        if {$inst in $lasts} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    lappend lasts $best
}

# the others in lanes of equal count side by side along the spine, each lane a chain that runs north
# from the south end in its western half and back south in its eastern half, so that both the
# port and the first partition are reached by short wires
set others {}
foreach inst $flops {
    if {$inst in $lasts} continue
    lassign [$inst getLocation] x y
    lappend others [list $x $y $inst]
}
set others [lsort -integer -index 0 $others]
set total [llength $others]
set halves [expr {2 * $scan_chains}]
set lanes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set west [lrange $others [expr {2 * $chain * $total / $halves}] [expr {(2 * $chain + 1) * $total / $halves - 1}]]
    set east [lrange $others [expr {(2 * $chain + 1) * $total / $halves}] [expr {(2 * $chain + 2) * $total / $halves - 1}]]
    set north [lmap entry [lsort -integer -index 1 $west] { lindex $entry 2 }]
    set south [lmap entry [lsort -integer -decreasing -index 1 $east] { lindex $entry 2 }]
    lappend lanes [concat $north $south]
}

set record [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [concat [lindex $lanes $chain] [list [lindex $lasts $chain]]]

    # the chain goes between the port and the first partition, which the scan stage joins, maybe through buffers
    set entry [$beam findITerm "scan_in\[$chain\]"]
    set previous [$entry getNet]
    if {[reaches_port $previous "scan_in\[$chain\]"] == 0} {
        error "$first_beam's scan_in\[$chain\] is not driven from the port"
    }
    $entry disconnect
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
            $output connect $previous
        }
    }
    $entry connect $previous
    puts $record "chain $chain top_flops [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $record
puts [exec cat $build/scan_chains.txt]
