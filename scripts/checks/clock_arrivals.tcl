# source after the design, parasitics and constraints are loaded, with clock_arrivals_file set;
# a session of one corner names it in clock_arrivals_scene

if {![info exists clock_arrivals_file]} {
  error "clock_arrivals_file is not set"
}
if {![info exists clock_arrivals_memories]} {
  set clock_arrivals_memories fakeram_*
}

# timing must be up to date before arrivals are read
report_worst_slack -max -digits 1

# sinks: register clock pins, then memory clock pins, which the timer counts among the registers
set memories [dict create]
foreach cell [get_cells -hierarchical -filter "ref_name=~$clock_arrivals_memories"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    dict set memories [get_full_name $pin] $pin
  }
}
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $memories $name]} {
    dict set sinks $name $pin
  }
}
set registers [dict size $sinks]
set sinks [dict merge $sinks $memories]
puts "clock arrivals: $registers register clock pins, [dict size $memories] more memory clock pins"

set out [open $clock_arrivals_file w]
puts $out "unit [sta::unit_scale_suffix time]"
puts $out "scene pin early late"
set scenes [get_scenes]
if {[info exists clock_arrivals_scene] && [llength $scenes] != 1} {
  error "clock_arrivals_scene names the only scene, but the session has [llength $scenes]"
}
set labels {}
foreach scene $scenes {
  if {[info exists clock_arrivals_scene]} {
    set label $clock_arrivals_scene
  } elseif {[catch {get_name $scene} label]} {
    set label $scene
  }
  lappend labels $label
  dict for {name pin} $sinks {
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 2 $pin
    set report [sta::redirect_string_end]
    if {[regexp {\(\S+ \^\) r +(-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
      puts $out "$label $name $early $late"
    } else {
      puts $out "$label $name --- ---"
    }
  }
}
close $out
puts "clock arrivals: written to $clock_arrivals_file for scenes $labels"
