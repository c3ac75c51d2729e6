source flow/arp_beam/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# feedthrough bus: one wire a bit from the inverter beside its flop to the port buffer. Repeaters
# on it can't stand over the srams, so the placer put them in the bands and the bus went round the
# column. Repair would also size the inverter for the placement estimate, which prices these M6
# wires near three times too high, and crowd the strip.
proc bus_nets {block} {
  set nets {}
  foreach bterm [$block getBTerms] {
    if {![string match {ft_out\[*\]} [$bterm getName]]} continue
    set net [$bterm getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    }
    lappend nets $net
  }
  return $nets
}
foreach net [bus_nets $block] {
  $net setDoNotTouch true
  set inverter [[$net getFirstOutput] getInst]
  $inverter swapMaster [[ord::get_db] findMaster $bus_inverter]
  $inverter setDoNotTouch true
}

# the register file's read multiplexers are eight-input gates packed close, which crowds the
# routing over them, so each gets space on either side (mux_padding sites)
set_placement_padding -masters [get_lib_cells {*/AO332x* */OA332x*}] -left $mux_padding -right $mux_padding

# global placement, timing driven under the SDC's derates and uncertainty
global_placement -timing_driven -density $place_density

# station flops and their inverters on the rows of their own pins
set strip_left [[$block getCoreArea] xMin]
set core_bottom [[$block getCoreArea] yMin]
set row_step [expr {round($row_height * $dbu)}]
foreach bterm [$block getBTerms] {
  if {![regexp {^ft_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set row_y [expr {$core_bottom + (([[$bterm getBBox] yCenter] - $core_bottom) / $row_step) * $row_step}]
  set x [expr {$strip_left + ($bit % 2) * round($strip_width / 2 * $dbu)}]
  foreach iterm [[$bterm getNet] getITerms] {
    set flop [$iterm getInst]
    if {![[$flop getMaster] isSequential]} continue
    $flop setLocation $x $row_y
    set x [expr {$x + [[$flop getMaster] getWidth]}]
    foreach load [[[$flop findITerm QN] getNet] getITerms] {
      set inverter [$load getInst]
      if {[$load isInputSignal] && [$inverter getGroup] eq [$flop getGroup]} {
        $inverter setLocation $x $row_y
      }
    }
  }
}

# chains by location
source flow/arp_beam/stitch.tcl

# a buffer at every port, then buffer trees, scan_en among them, slew and capacitance
foreach net [bus_nets $block] {
  $net setDoNotTouch false
  [[$net getFirstOutput] getInst] setDoNotTouch false
}
buffer_ports -inputs -outputs
foreach net [bus_nets $block] {
  $net setDoNotTouch true
  [[$net getFirstOutput] getInst] setDoNotTouch true
}

# the bus's port buffers at the column's east edge, so that no bit has more than the column's
# width on one wire
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
  }
}
set station_x [expr {$column_right + round(2 * $macro_halo * $dbu)}]
foreach bterm [$block getBTerms] {
  if {![string match {ft_out\[*\]} [$bterm getName]]} continue
  set row_y [expr {$core_bottom + (([[$bterm getBBox] yCenter] - $core_bottom) / $row_step) * $row_step}]
  [[[$bterm getNet] getFirstOutput] getInst] setLocation $station_x $row_y
}
estimate_parasitics -placement
repair_design
puts "scan_en fanout after repair: [llength [[[$block findBTerm scan_en] getNet] getITerms]]"

# legal placement
gather_into_fences $block
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_design_area

write_def $build/$stage.def
write_db $build/$stage.odb
