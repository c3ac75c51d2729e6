source flow/arp_top/setup.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pairs stand either side of the spine's middle, which stays free for the clock trunk on M5 and M7
set spine_middle [expr {([lindex [bounds u_beam0] 2] + [lindex [bounds u_beam4] 0]) / 2}]
set m5_offset [expr {fmod($spine_middle - $m5_pitch / 4 - $m5_width - $m5_spacing / 2, $m5_pitch)}]
set m7_offset [expr {fmod($spine_middle - $m7_pitch / 4 - $m7_width / 2, $m7_pitch)}]
set mesh_offset [expr {fmod($spine_middle - $mesh_width - $mesh_spacing / 2, $mesh_pitch)}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]

# rails and straps of the spine and strips, and the mesh over the die
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# cut pitches keep the cuts of each via array as far apart as the rule deck wants
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M6 and M8 both run across, so the M7 straps over every partition join its M6 supply pins to the mesh;
# the spine's lower straps stop short of the partitions, whose spine edges are dense with M4 and M6 pins
define_pdn_grid -name beam -macro -cells arp_beam -voltage_domains CORE -halo $beam_halo
add_pdn_connect -grid beam -layers {M6 M7} -cut_pitch 0.078

pdngen

# no part of either net stands alone
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

# feed points of a bump array over the die, VDD and VSS in a checkerboard, each bump fed on the M9
# straps of its net under its pad
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set columns [expr {int(($die_width - $bump_pad) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $bump_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set sources [open $build/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
            }
        }
    }
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {($row + $column) % 2 != $parity} continue
            set x [expr {$first_x + $column * $bump_pitch}]
            set y [expr {$first_y + $row * $bump_pitch}]
            foreach strap [lsort -unique -real $straps] {
                if {abs($strap - $x) > $bump_pad / 2} continue
                foreach offset [list [expr {-$bump_pad / 4}] [expr {$bump_pad / 4}]] {
                    lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
                }
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
    puts "power sources: [llength $points] points on $net"
}
close $sources

save_stage $stage
