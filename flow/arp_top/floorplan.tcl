source flow/arp_top/setup.tcl

# die from the partition's size
set beam [[ord::get_db] findMaster arp_beam]
set beam_width [ord::dbu_to_microns [$beam getWidth]]
set beam_height [ord::dbu_to_microns [$beam getHeight]]
set beam_x [expr {ceil($strip / $site_width - 1e-6) * $site_width}]
set spine_x [expr {ceil(($beam_x + $beam_width) / $site_width - 1e-6) * $site_width}]
set right_x [expr {ceil(($spine_x + $spine) / $site_width - 1e-6) * $site_width}]
set die_width [expr {ceil(($right_x + $beam_width + $strip) / $site_width - 1e-6) * $site_width}]
set top_row [lindex [beam_rows $beam_height] end]
set die_height [expr {ceil(($top_row + $beam_height + $strip) / $row_height - 1e-6) * $row_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# record
set record [open $build/outline.txt w]
puts $record [format "partition_um %.3f x %.3f" $beam_width $beam_height]
puts $record [format "columns_um %.3f %.3f" $beam_x $right_x]
puts $record [format "spine_um %.3f to %.3f" $spine_x $right_x]
puts $record [format "rows_um %s" [lmap y [beam_rows $beam_height] { format %.3f $y }]]
puts $record [format "die_um %.3f x %.3f" $die_width $die_height]
close $record
puts [exec cat $build/outline.txt]

save_stage $stage
