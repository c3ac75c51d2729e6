source flow/arp_beam/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement, timing driven under the SDC's derates and uncertainty
global_placement -timing_driven -density $place_density

# chains by location
source flow/arp_beam/stitch.tcl

# a buffer at every port, then buffer trees, scan_en among them, slew and capacitance
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
puts "scan_en fanout after repair: [llength [[[$block findBTerm scan_en] getNet] getITerms]]"

# legal placement
gather_into_fences $block
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1 -fields {fanout cap slew}
report_design_area

write_def $build/$stage.def
write_db $build/$stage.odb
