set ::views_without_drivers 1
source flow/arp_beam/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(BEAM_SDC)
set corner $::env(VIEW_CORNER)

# timing view of this corner alone, on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_timing_model -corner $corner -library_name arp_beam_$corner $build/views/arp_beam_$corner.lib

# abstract, once
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/views/arp_beam.lef
}
