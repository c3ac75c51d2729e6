set level top
set mode func
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_DIR)
set instances {u_beam0 u_beam1 u_beam2 u_beam3 u_beam4 u_beam5 u_beam6 u_beam7}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}

source scripts/flat_load.tcl
report_worst_slack -max -digits 1

# insertion from the clk port to every register, midway between early and late as the port
# budgets count it
# the feedthrough flops of u_beam1 to u_beam7 sit behind a clock gate whose enable is tied low, so
# in this mode they have no arrival and are left out
set groups [dict create all {} partitions {} top {}]
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} continue
    set group [expr {[string match u_beam* [get_full_name $pin]] ? "partitions" : "top"}]
    foreach name [list all $group] {
        dict lappend groups $name [list [expr {($early + $late) / 2}] $early $late]
    }
}
if {[llength [dict get $groups all]] == 0} {
    error "clock insertion: no register has a clock arrival"
}

set table [open $reports/insertion_$corner.txt w]
puts $table "corner group registers mean min max earliest latest"
dict for {group entries} $groups {
    set middles [lmap entry $entries { lindex $entry 0 }]
    set earlies [lmap entry $entries { lindex $entry 1 }]
    set lates [lmap entry $entries { lindex $entry 2 }]
    set line [format "%s %s %d %.1f %.1f %.1f %.1f %.1f" $corner $group [llength $entries] \
        [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
        [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
        [tcl::mathfunc::min {*}$earlies] [tcl::mathfunc::max {*}$lates]]
    puts $table $line
    puts "clock insertion: $line"
}
close $table
