# worst setup slack at SS and hold slack at FF of each port group, on a stage's database with its
# wires estimated (placed) or extracted (routed), and the constraints read after the wires: in a
# session of one corner (VIEW_CORNER) the budgets count from the mean as a number, as in sign-off;
# in the layout's session of two corners they follow the mean from the reference register
# (budgets_follow_mean). make port-figures-beam compares the two.
set ::scan_en_free 0
set ::clock_tree_built 1
source flow/arp_beam/setup.tcl
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
if {[info exists ::env(VIEW_CORNER)]} {
  set session $::env(VIEW_CORNER)
} else {
  set ::budgets_follow_mean 1
  set session layout
}
read_sdc $::env(BEAM_SDC)

set groups [list \
  samples_in $samples_in moments_in $moments_in control_in [get_ports {rst_n scan_en}] \
  feedthrough_in $feedthrough_in scan_in $scan_in \
  samples_out $samples_out moments_out $moments_out feedthrough_out $feedthrough_out scan_out $scan_out]
foreach {name ports} $groups {
  set side [expr {[string match *_in $name] ? "-from" : "-to"}]
  foreach {check corner} {max ss min ff} {
    if {$session ne "layout" && $session ne $corner} continue
    set options [list $side $ports -path_delay $check -group_path_count 1]
    if {$session eq "layout"} {
      lappend options -corner $corner
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
      error "port figures: no $check path $side $name"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack]} {
      error "port figures: unparsed slack $slack for $name"
    }
    puts [format "port figures %s %s %s %s %.1f" $session $name [expr {$check eq "max" ? "setup" : "hold"}] $corner $slack]
  }
}
