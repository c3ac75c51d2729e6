set level $::env(FLAT_LEVEL)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set reports $::env(FLAT_DIR)
set instances {u_beam0 u_beam1 u_beam2 u_beam3 u_beam4 u_beam5 u_beam6 u_beam7}
set margin 50.0

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}
proc slack {pin side} {
    set value [get_property $pin slack_$side]
    if {[finite $value]} {
        return $value
    }
    return INF
}

if {$level eq "top" && ![file exists $reports/beam_${mode}_$corner.txt]} {
    error "flat timing: $reports/beam_${mode}_$corner.txt is missing"
}
source scripts/flat_load.tcl

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -digits 1 -fields {fanout cap slew}

# boundary slack at the partition's own ports
if {$level eq "beam"} {
    set table [open $reports/beam_${mode}_$corner.txt w]
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name eq "clk"} continue
        puts $table "$name [slack $port max] [slack $port min]"
    }
    close $table
    puts "flat timing $mode $corner: boundary slack of [llength [get_ports *]] ports of arp_beam written"
    exit 0
}

# clock arrival at every register of both levels, midway between early and late
set arrivals [dict create]
set registers 0
set early 1e9
set late -1e9
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![finite $low] || ![finite $high]} continue
    set arrival [expr {($low + $high) / 2}]
    set group [expr {[string match u_beam* [get_full_name $pin]] ? "partitions" : "top"}]
    dict lappend arrivals $group $arrival
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    incr registers
}
dict for {group values} $arrivals {
    puts [format "flat timing: %s registers %d, clock arrival %.1f to %.1f ps, mean %.1f ps" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
if {$registers == 0} {
    error "flat timing: no register has a clock arrival"
}
set spread [expr {$late - $early}]
puts [format "flat timing: skew over both levels %.1f ps at %d registers (target 100)" $spread $registers]

# threshold flavours over both levels
set counts [dict create R 0 L 0 SL 0]
foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "flat timing: %d cells, SLVT %.1f%% (at most 25), LVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}]]

# every instance's boundary against the partition alone
set reference [dict create]
set table [open $reports/beam_${mode}_$corner.txt]
while {[gets $table line] >= 0} {
    lassign $line name setup hold
    dict set reference $name [list $setup $hold]
}
close $table
set summary [open $reports/boundary_${mode}_$corner.txt w]
puts $summary "instance compared worse difference pin worst_setup worst_hold"
set worse 0
set compared 0
set pin_worst [dict create]
foreach instance $instances {
    set worst_setup INF
    set worst_hold INF
    set own_compared 0
    set own_worse 0
    set difference ""
    set difference_pin ""
    dict for {name alone} $reference {
        set pin [get_pins -quiet $instance/$name]
        if {$pin eq ""} {
            error "flat timing: $instance has no pin $name"
        }
        foreach side {max min} own $alone label {setup hold} {
            set flat [slack $pin $side]
            if {![finite $flat] || ![finite $own]} continue
            incr own_compared
            if {$flat < $own - $margin} {
                puts [format "  worse %s/%s %s: %.1f ps flat, %.1f ps alone" $instance $name $label $flat $own]
                incr own_worse
            }
            set key [list $name $label]
            if {![dict exists $pin_worst $key] || $own - $flat > [lindex [dict get $pin_worst $key] 0]} {
                dict set pin_worst $key [list [expr {$own - $flat}] $instance $flat $own]
            }
            if {$difference eq "" || $own - $flat > $difference} {
                set difference [expr {$own - $flat}]
                set difference_pin "$name:$label"
            }
            if {$label eq "setup" && ($worst_setup eq "INF" || $flat < $worst_setup)} {
                set worst_setup $flat
            }
            if {$label eq "hold" && ($worst_hold eq "INF" || $flat < $worst_hold)} {
                set worst_hold $flat
            }
        }
    }
    if {$own_compared == 0} {
        error "flat timing: no boundary path of $instance was compared"
    }
    incr compared $own_compared
    incr worse $own_worse
    puts $summary [format "%s %d %d %.1f %s %.1f %.1f" $instance $own_compared $own_worse $difference $difference_pin \
        $worst_setup $worst_hold]
    puts "flat timing: $instance boundary worst setup $worst_setup ps, hold $worst_hold ps"
}
# each pin's largest difference over the instances, which a rebudget reads
set pins [open $reports/pins_${mode}_$corner.txt w]
puts $pins "pin check difference instance flat alone"
dict for {key value} $pin_worst {
    lassign $key name label
    lassign $value difference instance flat own
    puts $pins [format "%s %s %.1f %s %.1f %.1f" $name $label $difference $instance $flat $own]
}
close $pins
close $summary

# clock arrivals at every register and memory clock pin, for the skew check across both levels
set clock_arrivals_file $reports/clock_arrivals_${mode}_$corner.txt
set clock_arrivals_scene $corner
source scripts/checks/clock_arrivals.tcl

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]

# worst paths over both levels, as tables of ends and in full
set table [open $reports/paths_${mode}_$corner.txt w]
puts $table "check rank slack startpoint endpoint"
set full $reports/paths_${mode}_$corner.rpt
close [open $full w]
foreach side {max min} check {setup hold} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
        lappend ends [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_property $end endpoint]]
    }
    set ends [lrange [lsort -real -index 0 $ends] 0 9]
    if {[llength $ends] == 0} {
        error "flat timing: no $check path found"
    }
    set rank 0
    foreach entry $ends {
        lassign $entry value start pin
        puts $table [format "%s %d %.1f %s %s" $check [incr rank] $value $start [get_full_name $pin]]
        if {$rank <= 3} {
            report_checks -path_delay $side -to $pin -digits 1 -fields {fanout cap slew} >> $full
        }
    }
}
close $table

puts [format "flat timing %s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, skew %.1f ps, %d of %d boundary slacks over %.0f ps worse" \
    $mode $corner [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] \
    [sta::time_sta_ui $hold] $spread $worse $compared $margin]
exit [expr {$worse > 0 || $setup < 0 || $hold < 0 || $spread > 100}]
