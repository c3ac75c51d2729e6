source flow/arp_top/setup.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement of the spine's and strips' cells
global_placement -timing_driven -density $place_density
save_stage 6_1_global

# chains by location, ties beside their loads, a buffer at every port
source flow/arp_top/stitch.tcl
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_R/H
buffer_ports -inputs -outputs

# slew, load and fanout repair, then legal places
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# ideal clocks until the tree is built
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage $stage
