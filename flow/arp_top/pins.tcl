source flow/arp_top/setup.tcl

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_name $port }
}

# clock in the middle of the spine's south end, below the trunk
set spine_low [lindex [bounds u_beam0] 2]
set spine_high [lindex [bounds u_beam4] 0]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
place_pin -pin_name clk -layer [lindex $spine_pin_layers end] -location [list $spine_middle 0] -force_to_die_boundary

# live feedthrough on the west edge, each bit level with its pin on u_beam0
set beam [$block findInst u_beam0]
foreach port [port_names ft_in*] {
    set pin [$beam findITerm $port]
    set shape [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
    set y [ord::dbu_to_microns [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]]
    place_pin -pin_name $port -layer [[$shape getTechLayer] getName] -location [list 0 $y] -force_to_die_boundary
}

# streams at the north end, feedthrough out, reset and scan at the south end
set ends [format "%.3f-%.3f" [expr {$spine_low + $pin_end_margin}] [expr {$spine_high - $pin_end_margin}]]
set_io_pin_constraint -pin_names [port_names {s_axis_* m_axis_*}] -region top:$ends
set_io_pin_constraint -pin_names [port_names {ft_out* rst_n scan_*}] -region bottom:$ends

# the spine's straps on the pin layers close their tracks at both ends
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]
set excludes {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ni $spine_pin_layers} continue
            set x0 [expr {[ord::dbu_to_microns [$wire xMin]] - $strap_clearance}]
            set x1 [expr {[ord::dbu_to_microns [$wire xMax]] + $strap_clearance}]
            if {$x1 < $spine_low || $x0 > $spine_high} continue
            set span [format "%.3f-%.3f" $x0 $x1]
            if {[ord::dbu_to_microns [$wire yMin]] < $strap_reach} {
                lappend excludes bottom:$span
            }
            if {[ord::dbu_to_microns [$wire yMax]] > $die_top - $strap_reach} {
                lappend excludes top:$span
            }
        }
    }
}
set closed {}
foreach span [lsort -unique $excludes] {
    lappend closed -exclude $span
}
place_pins -hor_layers $edge_pin_layers -ver_layers $spine_pin_layers \
    -min_distance $pin_step -min_distance_in_tracks {*}$closed

save_stage $stage
