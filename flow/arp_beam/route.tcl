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

# setup repair on global routes. Hold waits for the extracted wires, since the global routes take
# the clock to the feedthrough strip round the column and read it up to 20 ps late at FF.
global_route -start_incremental
repair_timing -setup -setup_margin 5
# setup repair can leave a driver one load over the fanout limit
repair_design
gather_into_fences $block
detailed_placement
check_placement -verbose
global_route -end_incremental

# detailed route
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

# repair on extracted wires, then route the changed nets
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental

# feedthrough inputs: hold chains cut back to what the extracted wires need at FF. Hold repair
# pads them in whole buffers and past its margin, 20 to 40 ps over at FF, and each buffer costs
# about 30 ps of setup at SS. Sign-off reads these ends 3 to 12 ps worse at FF than this
# extraction (the strip's clock and the reference register), so the target keeps 18 ps.
set hold_target 18
set surplus {}
foreach bterm [$block getBTerms] {
  if {![string match {ft_in\[*\]} [$bterm getName]]} continue
  set path [lindex [find_timing_paths -from [get_ports [$bterm getName]] -path_delay min -corner ff] 0]
  set spare [expr {[get_property $path slack] - $hold_target}]
  set previous ""
  set chain {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output"} {
      set inst [get_property $pin instance]
      if {[string match hold* [get_full_name $inst]] && $previous ne ""} {
        lappend chain [list [get_full_name $inst] [expr {$arrival - $previous}]]
      }
      set previous $arrival
    } elseif {$previous eq ""} {
      set previous $arrival
    }
  }
  foreach link [lreverse $chain] {
    lassign $link name delay
    if {$delay > $spare} break
    lappend surplus $name
    set spare [expr {$spare - $delay}]
  }
}
puts "feedthrough hold buffers removed: [llength $surplus]"
if {[llength $surplus]} {
  remove_buffers {*}$surplus
}

repair_timing -setup -setup_margin 25
repair_timing -hold -hold_margin 10 -setup_margin 20
repair_design
gather_into_fences $block
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_def $build/$stage.def
write_db $build/$stage.odb
