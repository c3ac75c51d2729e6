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

# channels and the rows above and below the columns take no cells
set spine_low [lindex [bounds u_beam0] 2]
set spine_high [lindex [bounds u_beam4] 0]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set edges [list 0]
foreach position {0 1 2 3} {
    lassign [bounds u_beam$position] x0 y0 x1 y1
    lappend edges $y0 $y1
}
lappend edges $die_height
foreach {low high} $edges {
    create_blockage -region [list $left_x $low $spine_low $high]
    create_blockage -region [list $spine_high $low [expr {$right_x + $beam_width}] $high]
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $beam_halo -halo_width_y $beam_halo

save_stage $stage
