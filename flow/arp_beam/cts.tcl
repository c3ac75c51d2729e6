source flow/arp_beam/setup.tcl
source flow/arp_beam/strip_clock.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# srams off the tree while it is built, so that it balances the registers alone
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks $pin [$pin getNet]
    $pin disconnect
  }
}

# the strip's clock gate off the tree too: its branch is drawn below
lassign [detach_strip_clock $block] strip_gate strip_gate_net

clock_tree_synthesis -root_buf $clock_buffer -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew $clock_max_skew -max_sink_slew $clock_max_sink_slew

# each sram on the register leaf whose driver is nearest its clock pin and has room for one more load
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves $net [$driver getAvgXY]
  }
}
foreach {pin root} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach {net place} $leaves {
    if {[llength [$net getITerms]] > $clock_leaf_fanout} continue
    lassign $place found_leaf leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "sram [[$pin getInst] getName] clock on [$best getName], [expr {$best_distance / $dbu}] um from its driver"
}

# the strip's branch from the root buffer, the buffer that the clock port drives
set root_loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {$iterm getInst}]
if {[llength $root_loads] != 1} {
  error "clock port drives [llength $root_loads] cells, expected the root buffer alone"
}
build_strip_clock $block $strip_gate [lindex $root_loads 0]
global_connect

# constraints again with the tree in place and its wires estimated, so that the port budgets
# follow the mean at each corner
set ::clock_tree_built 1
estimate_parasitics -placement
set ::budgets_follow_mean 1
read_sdc $::env(BEAM_SDC)

# insertion delay and skew for the top
set record [open $build/clock.txt w]
foreach corner {ss ff} {
  puts $record [format "mean_arrival_%s_ps %.1f" $corner [mean_clock_arrival clk $corner]]
}
close $record
puts [exec cat $build/clock.txt]
report_strip_clock $block tree
report_clock_skew -digits 1
report_clock_latency -digits 1

# timing repair behind the tree
repair_timing -setup -setup_margin 10
# hold buffers on the feedthrough inputs cost 30 to 40 ps each at SS, so hold repair stops short
# of the setup that routing will take
repair_timing -hold -hold_margin 8 -setup_margin 40
# setup repair can leave a driver one load over the fanout limit
repair_design
gather_into_fences $block
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_design_area

write_def $build/$stage.def
write_db $build/$stage.odb
