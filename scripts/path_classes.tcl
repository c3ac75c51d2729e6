# setup slack of every timing end of the partition at SS, sorted into the classes of the
# grade's plan: each end's worst path goes to the first class whose rule it meets
set ::scan_en_free 0
set ::clock_tree_built $::env(PATH_CLOCK_TREE)
source flow/arp_beam/setup.tcl
estimate_parasitics -placement

set classes {
  ports      "ports and feedthrough"
  sram       "SRAM access"
  unit       "unit stage"
  loop       "result-to-operand loop"
  control    "admission and control"
}

proc path_class {from to} {
  if {[string first / $from] < 0 || [string first / $to] < 0} {
    return ports
  }
  if {[string match u_feedthrough* $from] || [string match u_feedthrough* $to]} {
    return ports
  }
  if {[string match *u_sram* $from] || [string match *u_sram* $to]} {
    return sram
  }
  if {[regexp {\.u_(mul|add|rsqrt)\.} $to]} {
    return unit
  }
  if {[regexp {^u_engine\.u_(cmac\.operand|regfile)} $to] && [regexp {^u_engine\.u_(cmac|regfile)} $from]} {
    return loop
  }
  return control
}

foreach {key title} $classes {
  set count($key) 0
  set failing($key) 0
  set near($key) 0
  set worst($key) ""
  set worst_path($key) ""
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -slack_max 100000]
if {[llength $paths] == 0} {
  error "no timed paths in $::env(STAGE_IN)"
}
set unparsed 0
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    incr unparsed
    continue
  }
  set key [path_class $from $to]
  incr count($key)
  if {$slack < 0} {
    incr failing($key)
  }
  if {$slack < 50} {
    incr near($key)
  }
  if {$worst($key) eq "" || $slack < $worst($key)} {
    set worst($key) $slack
    set worst_path($key) "$from -> $to"
  }
  if {$key eq "unit" && [regexp {\.u_(mul|add|rsqrt)\.} $to match unit]} {
    if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
      set unit_worst($unit) $slack
      set unit_path($unit) "$from -> $to"
    }
    incr unit_failing($unit) [expr {$slack < 0}]
  }
}
if {$unparsed} {
  error "$unparsed paths without a slack"
}

puts "path classes at [lindex $corners 0]: [llength $paths] ends"
puts [format "%-24s %8s %8s %8s %10s  %s" class ends failing "< 50 ps" "worst ps" "worst path"]
foreach {key title} $classes {
  set shown [expr {$worst($key) eq "" ? "n/a" : [format %.1f $worst($key)]}]
  puts [format "%-24s %8d %8d %8d %10s  %s" $title $count($key) $failing($key) $near($key) $shown $worst_path($key)]
}
foreach unit {mul add rsqrt} {
  if {![info exists unit_worst($unit)]} {
    error "no timed end in a unit fp_$unit"
  }
  puts [format "  %-22s %8s %8d %8s %10.1f  %s" "fp_$unit" "" $unit_failing($unit) "" $unit_worst($unit) $unit_path($unit)]
}
