source flow/arp_top/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# global route and repair on its wires
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

global_route -start_incremental
# the partitions' outputs drive long nets to the spine's registers, and a routed one read 1 ps
# over the 250 ps slew limit at sign-off, so slew is repaired here with a margin
repair_design -slew_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental

# detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

save_stage $stage
