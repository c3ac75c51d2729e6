source flow/arp_beam/setup.tcl

set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# sram column from the placed macros
set column_bottom 1e9
set column_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set column_bottom [expr {min($column_bottom, [$box yMin] / double($dbu))}]
    set column_top [expr {max($column_top, [$box yMax] / double($dbu))}]
  }
}

# feedthrough: bit n on the same track at both edges, over the srams and clear of the straps
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $feedthrough_layer]]
set free {}
foreach y [$track_grid getGridY] {
  set y [expr {$y / double($dbu)}]
  if {$y < $column_bottom || $y > $column_top} continue
  set strap [expr {fmod($y - $core_bottom - $m6_offset + 1000 * $m6_spacing, $m6_spacing)}]
  if {$strap < $m6_strap_keepout || $strap > $m6_spacing - $m6_strap_keepout} continue
  lappend free $y
}
set bits 512
set span [expr {($bits - 1) * $feedthrough_track_step + 1}]
if {[llength $free] < $span} {
  error "feedthrough needs $span free $feedthrough_layer tracks over the srams, found [llength $free]"
}
set first [expr {([llength $free] - $span) / 2}]
for {set bit 0} {$bit < $bits} {incr bit} {
  set y [lindex $free [expr {$first + $bit * $feedthrough_track_step}]]
  place_pin -pin_name "ft_in\[$bit\]" -layer $feedthrough_layer -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name "ft_out\[$bit\]" -layer $feedthrough_layer -location [list $die_right $y] -force_to_die_boundary
}

# clock at the middle of the spine edge
place_pin -pin_name clk -layer $spine_layer -location [list $die_right [expr {$die_top / 2}]] -force_to_die_boundary

# streams and control on the spine edge, samples north of the clock and moments south
set middle [expr {$die_top / 2}]
set_io_pin_constraint -pin_names {smp_valid smp_data[*] smp_user[*] smp_last smp_credit} \
  -region right:[expr {$middle + 2}]-[expr {$die_top - 2}]
set_io_pin_constraint -pin_names {mom_valid mom_data[*] mom_user[*] mom_last mom_credit} \
  -region right:2-[expr {$middle - 2}]
set_io_pin_constraint -pin_names {rst_n ft_enable scan_en scan_in[*] scan_out[*]} \
  -region right:[expr {$middle - 12}]-[expr {$middle + 12}]
place_pins -hor_layers $spine_layer -ver_layers M5 -min_distance $spine_pin_step -min_distance_in_tracks \
  -exclude left:* -exclude top:* -exclude bottom:*

write_def $build/$stage.def
write_db $build/$stage.odb
