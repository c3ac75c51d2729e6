source flow/arp_top/setup.tcl

# columns beside the spine, which is centred on the die
set beam [[ord::get_db] findMaster arp_beam]
set beam_width [ord::dbu_to_microns [$beam getWidth]]
set beam_height [ord::dbu_to_microns [$beam getHeight]]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set left_x [expr {ceil($strip / $site_width - 1e-6) * $site_width}]
set right_x [expr {floor(($die_width - $strip - $beam_width) / $site_width + 1e-6) * $site_width}]

# left column R0 and right column MY, south to north, so that every spine edge faces the spine
foreach position {0 1 2 3} y [beam_rows $beam_height] {
    place_macro -macro_name u_beam$position -location [list $left_x $y] -orientation R0 -exact
    place_macro -macro_name u_beam[expr {$position + 4}] -location [list $right_x $y] -orientation MY -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# rows stop at the partitions' sides and fill neither the channels nor the ends of the columns, so
# that the top's cells stand only in the spine and the strips
set row_halo_y [expr {max($channel / 2, $strip) + $beam_halo}]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $beam_halo -halo_width_y $row_halo_y

save_stage $stage
