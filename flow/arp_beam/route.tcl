source flow/arp_beam/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(BEAM_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# global route, with the congestion over the sram column
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
# setup repair can leave a driver one load over the fanout limit
repair_design
gather_into_fences $block
detailed_placement
check_placement -verbose
global_route -end_incremental

# detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
estimate_parasitics -placement

write_def $build/$stage.def
write_db $build/$stage.odb
