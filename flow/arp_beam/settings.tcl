# floorplan
set core_utilization 0.52
set core_aspect 1.5
set core_margin 1.08
# the 850 MHz outline and the cell area that it was drawn for; it is kept while the netlist
# grows by less than 0.5% of that core
set kept_cell_area 5218.4
set kept_rows 432
set kept_sites 3309
set kept_growth_bound 0.005
set site_width 0.054
set row_height 0.27

# macros
set sram_master fakeram_256x128
set strip_width 6.0
set pair_channel 12.0
set macro_halo 1.0
set band_least 13.0
set macro_x_grid 0.432
set macro_y_grid 2.16
# the east sram faces the datapath, so that its data nets do not cross it on M6 with the bus;
# its registers are then left out of the channel's fence
set sram_orientations {MY R0 MY MY}

# pins
set feedthrough_layer M6
set feedthrough_track_step 2
set spine_layer M4
set spine_pin_step 3

# grid
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 2.7
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 12.0
set m6_offset 6.0
set m6_strap_keepout 0.4
set m6_outer_spacing 4.0

# placement
set place_density 0.55
# sites of space each side of the register file's eight-input read multiplexers
set mux_padding 2
set bus_inverter INVx11_ASAP7_75t_R
set scan_chains 8
set scan_skip_pattern {*arp_sync*}

# clock tree
set clock_wire_layer M5
set clock_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 40
set clock_leaf_fanout 32
# aim well under the 60 ps that sign-off allows at the clock pins, since routing adds to it
set clock_max_sink_slew 40

# the strip's own clock branch: repeaters between the root and the column's east edge, then
# one in each pair channel, the gate, mid buffers and leaves in the strip
set strip_clock_buffer BUFx12_ASAP7_75t_R
set strip_clock_gate_master ICGx8DC_ASAP7_75t_R
set strip_clock_east_repeaters 2
set strip_leaf_fanout 32
set strip_mid_fanout 16

# routing
set signal_layers M2-M6
set clock_layers M4-M6
