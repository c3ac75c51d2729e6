# clock arrival of the feedthrough strip's registers against the mean of every register, at one
# corner (VIEW_CORNER) of a stage's database, as the port budgets count it. Wires are extracted on
# a routed database and estimated on a placed one.
set ::scan_en_free 0
set ::clock_tree_built 1
source flow/arp_beam/setup.tcl
source flow/arp_beam/strip_clock.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set label "[file rootname [file tail $::env(STAGE_IN)]] extracted"
} else {
  estimate_parasitics -placement
  set label "[file rootname [file tail $::env(STAGE_IN)]] estimated"
}
report_strip_clock $block $label
