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

# M6 and M8 both run across, so the M7 straps over every partition join its M6 supply pins to the mesh
define_pdn_grid -name beam -macro -cells arp_beam -voltage_domains CORE -halo 0
add_pdn_connect -grid beam -layers {M6 M7} -cut_pitch 0.078

pdngen

# no part of either net stands alone
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

save_stage $stage
