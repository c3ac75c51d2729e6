source flow/arp_beam/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(BEAM_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# the route stage's first global route alone, to judge a floorplan change without detailed routing
file delete -force $build/groute.rpt
global_route -congestion_report_file $build/groute.rpt -verbose
# the router writes a report only where an edge is over capacity
if {![file exists $build/groute.rpt]} {
  set report [open $build/groute.rpt w]
  puts $report "no congestion"
  close $report
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
