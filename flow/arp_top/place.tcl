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

# registers at the partitions' pins, which a register may reach through inverters and buffers
proc is_register {inst} {
    string match SDFH* [[$inst getMaster] getName]
}
proc is_repeater {inst} {
    regexp {^(INV|BUF|CKINV)} [[$inst getMaster] getName]
}
proc registers_at {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 8} {
        return {}
    }
    set found {}
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$other eq $iterm || [[$inst getMaster] isBlock]} continue
        if {[$iterm isInputSignal] == [$other isInputSignal]} continue
        if {[is_register $inst]} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            foreach next [$inst getITerms] {
                if {[$next getSigType] eq "SIGNAL" && [$next isInputSignal] != [$other isInputSignal]} {
                    lappend found {*}[registers_at $next [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

# the broadcast, valid and reset registers stand at the centre of the partition pins that they drive,
# and are held there through global placement, because a band alone left the broadcast's arrival
# at the pins to the placer; a register that drives both partitions of a position stands beside the
# spine's middle, alternately west and east of it, because the broadcast's wires from one position
# to the next doubled the coupling on the clock trunk there
proc anchored_pin {name} {
    foreach pattern $::anchor_pins {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set spine_low [expr {[lindex [bounds u_beam0] 2] + $beam_halo}]
set spine_high [expr {[lindex [bounds u_beam4] 0] - $beam_halo}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set anchors [dict create]
foreach position {0 1 2 3 4 5 6 7} {
    foreach iterm [[$block findInst u_beam$position] getITerms] {
        if {![anchored_pin [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        foreach inst [registers_at $iterm 0] {
            dict lappend anchors [$inst getName] [list $x $y]
        }
    }
}
set anchored {}
set centred 0
dict for {name pins} $anchors {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set x [expr {[::tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / double([llength $pins])}]
    set y [expr {[::tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / double([llength $pins])}]
    if {abs($x / $dbu - $spine_middle) < $trunk_clearance} {
        set side [expr {[incr centred] % 2 ? -1 : 1}]
        set x [expr {($spine_middle + $side * $trunk_clearance) * $dbu}]
    }
    set x [expr {max(($spine_low + $anchor_margin) * $dbu, min(($spine_high - $anchor_margin) * $dbu - $width, $x - $width / 2))}]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
}
puts "placement: [llength $anchored] registers held at the partition pins they drive"
if {[llength $anchored] == 0} {
    error "no register found at the partitions' [join $anchor_pins {, }] pins"
}

# global placement of the spine's and strips' cells
global_placement -timing_driven -density $place_density

# the spine then holds four bands, one beside each partition pair and split at the channels' middles,
# as the pair's budgets assume; every spine cell keeps the band where it was placed, and the other
# registers at a pair's pins join its band
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set edges [list 0.0]
foreach position {1 2 3} {
    lappend edges [expr {([lindex [bounds u_beam[expr {$position - 1}]] 3] + [lindex [bounds u_beam$position] 1]) / 2}]
}
lappend edges $die_top

set groups {}
foreach position {0 1 2 3} {
    set region [odb::dbRegion_create $block position$position]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($spine_low * $dbu)}] [expr {round([lindex $edges $position] * $dbu)}] \
        [expr {round($spine_high * $dbu)}] [expr {round([lindex $edges [expr {$position + 1}]] * $dbu)}]
    lappend groups [odb::dbGroup_create $region position$position]
}
set pinned 0
foreach position {0 1 2 3} {
    foreach beam [list u_beam$position u_beam[expr {$position + 4}]] {
        foreach iterm [[$block findInst $beam] getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [string match scan_* [[$iterm getMTerm] getName]]} continue
            foreach inst [registers_at $iterm 0] {
                if {[$inst getGroup] eq "NULL" && ![$inst isFixed]} {
                    [lindex $groups $position] addInst $inst
                    incr pinned
                }
            }
        }
    }
}
set banded 0
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x < $spine_low || $x > $spine_high} continue
    set position 0
    while {$position < 3 && $y >= [lindex $edges [expr {$position + 1}]]} {
        incr position
    }
    [lindex $groups $position] addInst $inst
    incr banded
}
puts "placement: $pinned registers at partition pins and $banded other cells in the spine's four bands"

# the bands shut every cell of no group out of the spine, so this placement adds none: buffers that
# it made were put over the partitions and legalized into the strips, one on a scan hop 180 um away
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0

# the bands go once the cells stand in them, so that the buffers of later steps, which join no
# group, may still go into the spine; the held registers are legalized where they stand
foreach group $groups {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
foreach inst $anchored {
    $inst setPlacementStatus PLACED
}
save_stage 6_1_global

# chains by location, ties beside their loads, a buffer at every port
source flow/arp_top/stitch.tcl
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
buffer_ports -inputs -outputs

# the live feedthrough runs straight into u_beam0, so its input buffers stand in the west strip; the
# port buffering gives them once the partition has a timing view, and this loop before that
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
