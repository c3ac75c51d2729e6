# floorplan
set site_width 0.054
set row_height 0.27
set strip 6.0
set spine 50.0
set channel 10.0
set beam_y_grid 0.192
set beam_halo 1.08

# pins
set spine_pin_layers {M5 M7}
set edge_pin_layers {M4 M6}
set pin_step 2
set pin_end_margin 1.0
set strap_clearance 0.1
set strap_reach 2.0

# grid
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 5.4
set bump_pitch 32.4
set bump_pad 16.0

# placement
set place_density 0.55
set scan_chains 8
set port_buffer BUFx2_ASAP7_75t_R
set scan_skip_pattern {*arp_sync*}
set scan_beam_order {0 1 2 3 7 6 5 4}
set anchor_pins {smp_data* smp_user* smp_last smp_valid rst_n}
set anchor_margin 1.0
set anchor_reach 40.0
set trunk_clearance 6.0

# clock tree
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_R
set clock_cells {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 40
set trunk_step 62.0
set tap_inset 3.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
