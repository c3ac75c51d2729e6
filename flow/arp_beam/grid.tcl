source flow/arp_beam/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 straps, sparse M6 straps that leave tracks over the srams; block pins on M6
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_spacing - $m6_width}] \
  -pitch [expr {2 * $m6_spacing}] -offset [expr {$m6_offset - $m6_width / 2}] -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram supply pins on M4, reached by the M5 straps
define_pdn_grid -name srams -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# sram column and its halo
set column_left 1e9
set column_right -1e9
set column_bottom 1e9
set column_top -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    set column_left [expr {min($column_left, [$box xMin] / double($dbu) - $macro_halo)}]
    set column_right [expr {max($column_right, [$box xMax] / double($dbu) + $macro_halo)}]
    set column_bottom [expr {min($column_bottom, [$box yMin] / double($dbu))}]
    set column_top [expr {max($column_top, [$box yMax] / double($dbu))}]
  }
}

# M6 straps and pins between the sparse ones outside the column: across the bands, and beside
# the column in its rows. pdngen lays straps over the whole core only, so these are drawn here
# and joined to the M5 straps by a second pass over the existing wires.
set per_strap [expr {round($m6_spacing / $m6_outer_spacing)}]
if {$per_strap % 2 == 0 || abs($per_strap * $m6_outer_spacing - $m6_spacing) > 1e-6} {
  error "m6_outer_spacing must divide m6_spacing an odd number of times, so that VDD and VSS alternate"
}
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set first [expr {$core_bottom + $m6_offset - $m6_width / 2}]
set half [expr {round($m6_width * $dbu / 2)}]
set layer [[ord::get_db_tech] findLayer M6]
set added 0
for {set step [expr {-int($first / $m6_outer_spacing)}]} {1} {incr step} {
  set y [expr {$first + $step * $m6_outer_spacing}]
  if {$y + $m6_width / 2 > $core_top} break
  if {$y - $m6_width / 2 < $core_bottom || $step % $per_strap == 0} continue
  set net [$block findNet [expr {$step % 2 == 0 ? "VSS" : "VDD"}]]
  if {$y + $m6_width / 2 < $column_bottom || $y - $m6_width / 2 > $column_top} {
    set spans [list [list [$core xMin] [$core xMax]]]
  } else {
    set spans [list [list [$core xMin] [expr {round($column_left * $dbu)}]] \
      [list [expr {round($column_right * $dbu)}] [$core xMax]]]
  }
  set centre [expr {round($y * $dbu)}]
  foreach span $spans {
    lassign $span x0 x1
    odb::dbSBox_create [lindex [$net getSWires] 0] $layer $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}] STRIPE
    set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
    odb::dbBox_create $pin $layer $x0 [expr {$centre - $half}] $x1 [expr {$centre + $half}]
    $pin setPlacementStatus FIRM
    incr added
  }
}
puts "outer M6 straps: $added"

pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name outer -existing
add_pdn_connect -grid outer -layers {M5 M6}
pdngen

write_def $build/$stage.def
write_db $build/$stage.odb
