source flow/arp_top/setup.tcl

# fill
set fillers {}
foreach flavour {R L} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# checks on the routed top
check_power_grid -net VDD
check_power_grid -net VSS
drt::check_drc -output_file $build/final_drc.rpt

# timing with extracted parasitics, a corner at a time
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_design_area

write_verilog $build/final.v
write_spef $build/final.spef
save_stage $stage
