source flow/arp_top/settings.tcl

foreach lef [concat $::env(TOP_LEFS) $::env(BEAM_LEF)] {
    read_lef $lef
}
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(TOP_BUILD)/4_pins.def"}]
read_def $def
set block [ord::get_db_block]
set failures 0

proc um {value} {
    expr {$value / double([$::block getDbUnitsPerMicron])}
}
proc check {ok label detail} {
    puts [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $detail]
    if {!$ok} {
        incr ::failures
    }
}
proc near {value target tolerance} {
    expr {abs($value - $target) <= $tolerance}
}

# partitions
set beams {}
foreach position {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_beam$position]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "arp_beam"} {
        check 0 partitions "u_beam$position is not an arp_beam"
        continue
    }
    lappend beams $position $inst
}
check [expr {[llength $beams] == 16}] partitions "[expr {[llength $beams] / 2}] of 8 arp_beam instances"
if {[llength $beams] != 16} {
    exit 1
}
foreach {position inst} $beams {
    set box [$inst getBBox]
    set x0($position) [um [$box xMin]]
    set y0($position) [um [$box yMin]]
    set x1($position) [um [$box xMax]]
    set y1($position) [um [$box yMax]]
    set want [expr {$position < 4 ? "R0" : "MY"}]
    set orient [$inst getOrient]
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    check [expr {$orient eq $want && $placed}] orientation "u_beam$position $orient [$inst getPlacementStatus], wants $want and fixed"
}

# die from the partition's size
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set beam_width [expr {$x1(0) - $x0(0)}]
set beam_height [expr {$y1(0) - $y0(0)}]
set width [expr {2 * ($strip + $beam_width) + $spine}]
set height [expr {2 * $strip + 4 * $beam_height + 3 * $channel}]
check [expr {[um [$die xMin]] == 0 && [um [$die yMin]] == 0 && [near $die_width $width 0.3] && [near $die_height $height 1.0]}] die \
    [format "%.3f x %.3f um, derived %.3f x %.3f from the partition's %.3f x %.3f" $die_width $die_height $width $height $beam_width $beam_height]

# columns, strips and spine
for {set position 0} {$position < 4} {incr position} {
    set right [expr {$position + 4}]
    check [expr {[near $x0($position) $x0(0) 0.001] && [near $x0($right) $x0(4) 0.001] && [near $y0($position) $y0($right) 0.001]}] columns \
        [format "u_beam%d at %.3f %.3f, u_beam%d at %.3f %.3f" $position $x0($position) $y0($position) $right $x0($right) $y0($right)]
}
set west_strip $x0(0)
set east_strip [expr {$die_width - $x1(4)}]
check [expr {$west_strip >= $strip && $west_strip <= $strip + 0.2 && $east_strip >= $strip && $east_strip <= $strip + 0.2}] strips \
    [format "west %.3f um, east %.3f um, planned %.1f" $west_strip $east_strip $strip]
set spine_low $x1(0)
set spine_high $x0(4)
check [expr {$spine_high - $spine_low >= $spine && $spine_high - $spine_low <= $spine + 0.2}] spine \
    [format "%.3f to %.3f um, %.3f wide, planned %.1f" $spine_low $spine_high [expr {$spine_high - $spine_low}] $spine]
check [expr {$y0(0) >= $strip && $die_height - $y1(3) >= $strip}] ends \
    [format "south %.3f um, north %.3f um below and above the columns" $y0(0) [expr {$die_height - $y1(3)}]]

# channels between neighbours on one side
foreach column {{0 1 2 3} {4 5 6 7}} {
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
        set gap [expr {$y0($upper) - $y1($lower)}]
        check [expr {$gap >= $channel && $gap <= 12.0}] channel [format "u_beam%d to u_beam%d %.3f um, planned %.1f, at most 12" $lower $upper $gap $channel]
    }
}

# supply wires near the die edges, which would close a pin's track into the die
set band [expr {2 * [$block getDbUnitsPerMicron]}]
set edge_wires {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            if {[$wire yMin] > [$die yMin] + $band && [$wire yMax] < [$die yMax] - $band
                && [$wire xMin] > [$die xMin] + $band} continue
            lappend edge_wires [list [[$wire getTechLayer] getName] [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
    }
}

# pin ends, layers and tracks
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set counts [dict create north 0 south 0 west 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        check 0 pins "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match s_axis_* $name] || [string match m_axis_* $name]} {
        set ok [expr {[um [$box yMax]] == $die_height && $x > $spine_low && $x < $spine_high && $layer in $spine_pin_layers}]
        set end north
    } elseif {[string match ft_in* $name]} {
        set ok [expr {[um [$box xMin]] == 0 && $y > $y0(0) && $y < $y1(0) && $layer in $edge_pin_layers}]
        set end west
    } else {
        set ok [expr {[um [$box yMin]] == 0 && $x > $spine_low && $x < $spine_high && $layer in $spine_pin_layers}]
        set end south
    }
    set reach [expr {[[$box getTechLayer] getDirection] eq "VERTICAL" ? [list 0 $band] : [list $band 0]}]
    foreach wire $edge_wires {
        lassign $wire wire_layer wx0 wx1 wy0 wy1
        if {$wire_layer eq $layer && $wx0 < [$box xMax] + [lindex $reach 0] && $wx1 > [$box xMin] - [lindex $reach 0]
            && $wy0 < [$box yMax] + [lindex $reach 1] && $wy1 > [$box yMin] - [lindex $reach 1]} {
            set ok 0
            puts "      $name on $layer lies on a supply strap"
        }
    }
    if {$name eq "clk" && ![near $x $spine_middle 1.0]} {
        set ok 0
        puts [format "      clk at x %.3f um, away from the spine's middle at %.3f" $x $spine_middle]
    }
    if {$ok} {
        dict incr counts $end
    } else {
        check 0 pins [format "%s at %.3f %.3f um on %s, wants the %s end on %s" $name $x $y $layer $end \
            [expr {$end eq "west" ? $edge_pin_layers : $spine_pin_layers}]]
    }
}
check [expr {[dict get $counts north] == 284}] pins "[dict get $counts north] of 284 stream pins at the spine's north end"
check [expr {[dict get $counts south] == 531}] pins "[dict get $counts south] of 531 feedthrough, clock, reset and scan pins at the south end"
check [expr {[dict get $counts west] == 512}] pins "[dict get $counts west] of 512 feedthrough inputs on the west edge beside u_beam0"

# layers
set top_signal 0
set top_supply 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level([$layer getName]) [$layer getRoutingLevel]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} {
                    set top_supply [expr {max($top_supply, [[$wire getTechLayer] getRoutingLevel])}]
                }
            }
        }
    }
}
set signal_top [lindex [split $signal_layers -] end]
set clock_top [lindex [split $clock_layers -] end]
check [expr {$top_supply == $level(M9)}] layers "supply wires up to M$top_supply, the mesh ends on M9"
check [expr {$level($signal_top) <= $level(M7) && $level($clock_top) <= $level(M7)}] layers \
    "signals routed on $signal_layers and clocks on $clock_layers, at most M7"

# scan chains of a placed top: port, the top's own flops, then the partitions, each hop between
# neighbours, leaving and entering the partitions in the south row, where the scan pins are
proc scan_hops {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && $depth < 64} {
            lappend found {*}[scan_hops [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"
            || ([[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]])} {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found $bterm
        }
    }
    return $found
}
proc is_port {hop} {
    string match *dbBTerm* $hop
}
proc neighbours {a b} {
    expr {($::beam_side($a) eq $::beam_side($b) && abs($::beam_row($a) - $::beam_row($b)) == 1)
        || ($::beam_side($a) ne $::beam_side($b) && $::beam_row($a) == $::beam_row($b))}
}
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)} {
    set rows [lsort -real -unique [lmap {position inst} $beams { format %.3f $y0($position) }]]
    foreach {position inst} $beams {
        set beam_side($position) [expr {$x1($position) <= $spine_low + 0.001 ? "west" : "east"}]
        set beam_row($position) [lsearch -exact $rows [format %.3f $y0($position)]]
    }
    set most [llength [$block getInsts]]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops 0
        set order {}
        set problems {}
        set hop ""
        while {1} {
            set hops [scan_hops $net 0]
            if {[llength $hops] != 1} {
                lappend problems "a net after [llength $order] partitions reaches [llength $hops] scan inputs"
                break
            }
            set hop [lindex $hops 0]
            if {[is_port $hop]} break
            set inst [$hop getInst]
            if {[[$inst getMaster] isBlock]} {
                if {![regexp {^u_beam([0-7])$} [$inst getName] -> position] || $position in $order} {
                    lappend problems "[$inst getName] entered twice or unknown"
                    break
                }
                lappend order $position
                set pin [[$hop getMTerm] getName]
                if {$pin ne "scan_in\[$chain\]"} {
                    lappend problems "enters u_beam$position at $pin"
                }
                set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
                continue
            }
            if {[string match $scan_skip_pattern [$inst getName]]} {
                lappend problems "[$inst getName] is a synchronizer"
                break
            }
            if {[llength $order] > 0} {
                lappend problems "the top's flop [$inst getName] follows the partitions"
                break
            }
            if {[incr flops] > $most} {
                lappend problems "runs in a loop"
                break
            }
            set net [[$inst findITerm QN] getNet]
        }
        if {$hop ne "" && [is_port $hop] && [$hop getName] ne "scan_out\[$chain\]"} {
            lappend problems "ends at [$hop getName]"
        }
        if {[llength $order] != 8} {
            lappend problems "passes [llength $order] of 8 partitions"
        } else {
            foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
                if {![neighbours $from $to]} {
                    lappend problems "u_beam$from to u_beam$to is no hop between neighbours"
                }
            }
            foreach end [list [lindex $order 0] [lindex $order end]] {
                if {$beam_row($end) != 0} {
                    lappend problems "u_beam$end, at an end of the partitions' part, is not in the south row"
                }
            }
        }
        if {$flops == 0} {
            lappend problems "holds no flop of the top"
        }
        foreach problem $problems {
            puts "      chain $chain: $problem"
        }
        check [expr {[llength $problems] == 0}] chains \
            "chain $chain: scan_in\[$chain\], $flops flops of the top, u_beam [join $order {, }], scan_out\[$chain\]"
    }

    # registers that drive the partitions' broadcast, valid and reset pins stand beside them, found
    # back from each pin through buffers and inverters
    proc pin_register {net depth} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                return $inst
            }
            if {[regexp {^(INV|BUF|CKINV)} $master] && $depth < 16} {
                return [pin_register [[$inst findITerm A] getNet] [expr {$depth + 1}]]
            }
        }
        return ""
    }
    set pins 0
    set unregistered {}
    set worst 0.0
    set worst_pin ""
    foreach {position inst} $beams {
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            set wanted 0
            foreach pattern $anchor_pins {
                if {[string match $pattern $name]} {
                    set wanted 1
                }
            }
            if {!$wanted} continue
            incr pins
            set register [expr {[$iterm getNet] eq "NULL" ? "" : [pin_register [$iterm getNet] 0]}]
            if {$register eq ""} {
                lappend unregistered "u_beam$position/$name"
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set box [$register getBBox]
            set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]]
            if {$distance > $worst} {
                set worst $distance
                set worst_pin "u_beam$position/$name from [$register getName]"
            }
        }
    }
    check [expr {$pins > 0 && [llength $unregistered] == 0}] registers \
        "$pins pins ([join $anchor_pins {, }]), [llength $unregistered] not driven by a register: [lrange $unregistered 0 3]"
    check [expr {$pins > 0 && $worst <= $anchor_reach}] registers \
        [format "farthest register %.1f um from its pin, at most %.1f (%s)" $worst $anchor_reach $worst_pin]
}

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
