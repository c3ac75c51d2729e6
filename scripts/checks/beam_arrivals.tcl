# the partition's clock arrivals from a DEF with a clock tree
foreach lef $::env(BEAM_LEFS) {
  read_lef $lef
}
define_corners ss ff
foreach corner {ss ff} {
  foreach lib $::env(BEAM_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(ARRIVALS_DEF)
set ::clock_tree_built 1
read_sdc $::env(BEAM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted wires once routed, estimated before
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set clock_arrivals_file $::env(ARRIVALS_OUT)
source scripts/checks/clock_arrivals.tcl
