source flow/arp_top/flat.tcl

# the terms of the timing model: no uncertainty in its checks, scan_en timed from the clock edge,
# and the load that the comparison looks the model up at
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk [get_ports scan_en]
set load $::env(PORT_LOAD)
set_load $load [all_outputs]
set period [get_property [get_clocks clk] period]

proc value {port property} {
    set number [get_property $port $property]
    if {![string is double -strict $number] || abs($number) > 1e9} {
        return INF
    }
    format %.2f $number
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
    if {[get_name $port] eq "clk"} continue
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}
set table [open $::env(PORT_TABLE) w]
puts $table "# corner $corner period $period load $load"

# setup at each input as the time after the clock edge at clk by which data must arrive, and hold
# as the time until which it must stay, with the derates of the constraints, which the model's
# checks carry
foreach port $inputs {
    foreach check {setup hold} side {max min} {
        set margin [dict create rise INF fall INF]
        foreach edge {rise fall} {
            set slack [value $port slack_${side}_$edge]
            set arrival [value $port arrival_${side}_$edge]
            if {$slack eq "INF" || $arrival eq "INF"} continue
            if {$check eq "setup"} {
                dict set margin $edge [format %.2f [expr {$period - $slack - $arrival}]]
            } else {
                dict set margin $edge [format %.2f [expr {$arrival - $slack}]]
            }
        }
        puts $table "[get_name $port] input $check [dict get $margin rise] [dict get $margin fall]"
    }
}

# late and early arrival at each output after the clock edge at clk, without derates
# the model's delay arcs are nominal and take the derate of whatever timer reads them
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach port $outputs {
    set name [get_name $port]
    puts $table "$name output late [value $port arrival_max_rise] [value $port arrival_max_fall]"
    puts $table "$name output early [value $port arrival_min_rise] [value $port arrival_min_fall]"
}
close $table
puts "port timing: [llength $inputs] inputs and [llength $outputs] outputs at $corner written"
