source flow/arp_beam/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(BEAM_SDC)

# fill
set fillers {}
foreach flavour [lmap vt $::env(BEAM_VT) {string map {SLVT SL LVT L RVT R} $vt}] {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# checks on the routed block
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $build/final_drc.rpt

# timing with extracted parasitics, the port budgets following the mean on these wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::budgets_follow_mean 1
read_sdc $::env(BEAM_SDC)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_design_area

write_verilog $build/final.v
write_def $build/$stage.def
write_db $build/$stage.odb
