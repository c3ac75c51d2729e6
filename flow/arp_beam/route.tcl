source flow/arp_beam/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(BEAM_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# the router writes its congestion report only where an edge is over capacity, so a report is
# taken after each global route and a clean one is written out as such; none is left from an
# earlier run
proc take_congestion_report {build name} {
  if {[file exists $build/congestion.rpt]} {
    file rename -force $build/congestion.rpt $build/$name
  } else {
    set report [open $build/$name w]
    puts $report "no congestion"
    close $report
  }
}
foreach name {congestion.rpt congestion_global.rpt congestion_detailed.rpt congestion_repair.rpt} {
  file delete -force $build/$name
}

# global route, with the congestion over the sram column
global_route -congestion_report_file $build/congestion.rpt -verbose
take_congestion_report $build congestion_global.rpt
estimate_parasitics -global_routing
# the port budgets follow the mean clock arrival on these wires (see the constraints)
set ::budgets_follow_mean 1
read_sdc $::env(BEAM_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup repair on global routes; hold waits for the extracted wires
global_route -start_incremental
repair_timing -setup -setup_margin 5
# setup repair can leave a driver one load over the fanout limit
repair_design
gather_into_fences $block
detailed_placement
check_placement -verbose
global_route -end_incremental
take_congestion_report $build congestion_detailed.rpt

# detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

# repair on extracted wires, then route the changed nets
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(BEAM_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental

repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10 -setup_margin 20
# the feedthrough inputs' window is narrower than that margin: their hold at FF needs about 45 ps
# of path and their setup at SS allows about 160, with buffers about 2.5 times slower at SS. A
# second pass takes them to a small margin, which the constraints now read as sign-off does.
repair_timing -hold -hold_margin 3 -setup_margin 5
repair_design
gather_into_fences $block
detailed_placement
check_placement -verbose
global_route -end_incremental
take_congestion_report $build congestion_repair.rpt
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_def $build/$stage.def
write_db $build/$stage.odb
