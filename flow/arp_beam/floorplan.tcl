source flow/arp_beam/setup.tcl

# outline from the netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set core_height [expr {sqrt($core_area / $core_aspect)}]
set sram_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set least_height [expr {$sram_height + 2 * $band_least}]
set height_bound [expr {$core_height < $least_height}]
if {$height_bound} {
  set core_height $least_height
}
set rows [expr {int(ceil($core_height / $row_height))}]

# the fewest rows more or less that centre the sram column on its placement grid
foreach more {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
  set bottom [expr {$core_margin + (($rows + $more) * $row_height - $sram_height) / 2}]
  set column_offset [expr {abs($bottom - round($bottom / $macro_y_grid) * $macro_y_grid)}]
  if {$column_offset < 0.14} {
    break
  }
}
set rows [expr {$rows + $more}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]

# the 850 MHz outline while the netlist has grown by less than the bound
set kept_core_area [expr {$kept_rows * $row_height * $kept_sites * $site_width}]
set growth [expr {($cell_area - $kept_cell_area) / $kept_core_area}]
set outline_kept [expr {$growth < $kept_growth_bound}]
if {$outline_kept} {
  set rows $kept_rows
  set sites $kept_sites
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# record
set record [open $build/outline.txt w]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "utilization %.2f" $core_utilization]
puts $record [format "core_area_at_utilization_um2 %.1f" $core_area]
puts $record [format "aspect %.2f" $core_aspect]
puts $record [format "height_bound_by_srams %d" $height_bound]
puts $record [format "growth_over_kept_outline %.2f%% kept %d" [expr {100 * $growth}] $outline_kept]
puts $record [format "start_utilization %.3f" [expr {($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}]]
puts $record [format "core_um %.3f x %.3f" $core_width $core_height]
puts $record [format "die_um %.3f x %.3f" $die_width $die_height]
puts $record [format "rows %d sites %d" $rows $sites]
puts $record [format "sram_column_offset_um %.3f" $column_offset]
close $record
puts [exec cat $build/outline.txt]

write_def $build/$stage.def
write_db $build/$stage.odb
