# constraints of the mode as sign-off reads them, scan_en held
set ::scan_en_free 0
source flow/arp_beam/setup.tcl
set mode [file rootname [file tail $::env(BEAM_SDC)]]
set faults 0
report_tns -digits 1
with_output_to_variable report {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops
}
if {[string trim $report] ne ""} {
  puts $report
  puts "FAIL constraints ($mode): check_setup is not clean"
  incr faults
} else {
  puts "PASS constraints ($mode): check_setup is clean"
}

# macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "FAIL macro $name is [$inst getPlacementStatus]"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro $name lies outside the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "FAIL macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] \
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "FAIL macro $name overlaps [$other getName]"
      incr faults
    }
  }
}
puts "macros checked: [llength $macros]"
if {[catch {check_placement -verbose} message]} {
  puts "FAIL placement: $message"
  incr faults
}

# supplies: every supply pin on its net, and each grid whole
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  puts "FAIL supply: $open supply pins on no net"
  incr faults
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "FAIL supply $net: $message"
    incr faults
  } else {
    puts "PASS supply $net: connected"
  }
}

if {$mode eq "func"} {
  write_verilog -remove_cells {TAPCELL*} $build/6_place.v
}
if {$faults} {
  error "$faults checks failed in mode $mode"
}
