# The feedthrough strip's clock branch, drawn from the floorplan.
#
# The strip's registers stand in a fence along the west edge, beside their ft_in pins, and the
# clock enters at the middle of the east edge, beyond the SRAM column. Left to the stock tree
# builder, the strip's gated clock was driven from leaf buffers legalised in the bands north and
# south of the column, nearly one a register, each with a wire of up to 45 um to its load: wire
# delay, which is the same at every corner while the rest of the tree, made of buffers, scales with
# the corner. This branch leaves the root buffer's output, runs west at the strip's middle height
# through repeaters east of the column and one in each pair channel, reaches the strip's clock gate,
# which moves to the strip's middle, and fans out inside the strip through mid and leaf buffers that
# each stand by their loads. Every stage is a buffer with a wire of at most about 30 um, so the
# branch's delay is buffer delay, as in the rest of the tree.
#
# detach_strip_clock runs before clock_tree_synthesis, so that the builder balances the other
# registers alone; build_strip_clock runs after it.

proc strip_clock_registers {block} {
  set group [$block findGroup feedthrough_strip]
  if {$group eq "NULL"} {
    error "strip clock: no group feedthrough_strip"
  }
  set registers {}
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  if {![llength $registers]} {
    error "strip clock: the strip holds no register"
  }
  return $registers
}

# the clock gate that drives every strip register, and nothing else
proc strip_clock_gate {block registers} {
  set nets [lsort -unique [lmap register $registers {[$register findITerm CLK] getNet}]]
  if {[llength $nets] != 1} {
    error "strip clock: the strip's registers hang on [llength $nets] clock nets, expected one gated net"
  }
  set net [lindex $nets 0]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "strip clock: [$net getName] is not driven by a clock gate"
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads != [llength $registers]} {
    error "strip clock: [$net getName] has $loads loads for [llength $registers] strip registers"
  }
  return [$driver getInst]
}

proc detach_strip_clock {block} {
  set gate [strip_clock_gate $block [strip_clock_registers $block]]
  set pin [$gate findITerm CLK]
  set net [$pin getNet]
  $pin disconnect
  puts "strip clock: [$gate getName] taken off [$net getName] while the tree is built"
  return [list $gate $net]
}

proc strip_clock_new_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc strip_clock_place {inst x y dbu} {
  set master [$inst getMaster]
  set row [expr {round($::row_height * $dbu)}]
  set site [expr {round($::site_width * $dbu)}]
  set x [expr {(round($x - [$master getWidth] / 2.0) / $site) * $site}]
  set y [expr {(round($y - $row / 2.0) / $row) * $row}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# a buffer at (x, y) um, driven from net, whose output net it returns
proc strip_clock_buffer {block name master net x y dbu {group ""}} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  strip_clock_place $inst [expr {$x * $dbu}] [expr {$y * $dbu}] $dbu
  [$inst findITerm A] connect $net
  set out [strip_clock_new_net $block ${name}_net]
  [$inst findITerm Y] connect $out
  if {$group ne ""} {
    $group addInst $inst
  }
  return $out
}

proc build_strip_clock {block gate root_buffer} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set registers [strip_clock_registers $block]
  set strip_group [$block findGroup feedthrough_strip]
  set strip_box [lindex [[$strip_group getRegion] getBoundaries] 0]
  set strip_x [expr {([$strip_box xMin] + [$strip_box xMax]) / 2.0 / $dbu}]

  # the branch runs at the registers' middle height
  set ys [lmap register $registers {expr {([[$register getBBox] yMin] + [[$register getBBox] yMax]) / 2.0 / $dbu}}]
  set middle [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # the pair channels it crosses, east to west, and the column's east edge
  set channels {}
  foreach region [$block getRegions] {
    if {![string match *_channel [$region getName]]} continue
    set box [lindex [$region getBoundaries] 0]
    if {$middle * $dbu < [$box yMin] || $middle * $dbu > [$box yMax]} {
      error "strip clock: channel [$region getName] does not reach the strip's middle height"
    }
    lappend channels [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$block findGroup [$region getName]]]
  }
  set channels [lsort -real -decreasing -index 0 $channels]
  set column_east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set column_east [expr {max($column_east, [[$inst getBBox] xMax] / double($dbu))}]
    }
  }
  if {![llength $channels] || $column_east == 0} {
    error "strip clock: no pair channel or no SRAM column found"
  }
  set east_x [expr {$column_east + 2 * $::macro_halo + 1.0}]

  # repeaters from the root buffer to the column's east edge, evenly spaced
  set root_net [[$root_buffer findITerm Y] getNet]
  set root_x [expr {[lindex [$root_buffer getLocation] 0] / double($dbu)}]
  set count $::strip_clock_east_repeaters
  set net $root_net
  set stage 0
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$root_x + ($east_x - $root_x) * $i / double($count)}]
    set net [strip_clock_buffer $block strip_clock_r$stage $::strip_clock_buffer $net $x $middle $dbu]
    incr stage
  }
  foreach channel $channels {
    lassign $channel x group
    set net [strip_clock_buffer $block strip_clock_r$stage $::strip_clock_buffer $net $x $middle $dbu $group]
    incr stage
  }

  # the gate at the strip's middle, sized for the strip's branch
  set gated [[$gate findITerm GCLK] getNet]
  [$gate findITerm CLK] connect $net
  $gate swapMaster [[ord::get_db] findMaster $::strip_clock_gate_master]
  strip_clock_place $gate [expr {$strip_x * $dbu}] [expr {$middle * $dbu}] $dbu
  if {[$gate getGroup] ne $strip_group} {
    $strip_group addInst $gate
  }
  $gated setSigType CLOCK

  # leaves of at most strip_leaf_fanout registers by height, and mid buffers over them
  set sorted [lsort -real -index 0 [lmap register $registers y $ys {list $y $register}]]
  set leaf_count [expr {int(ceil([llength $sorted] / double($::strip_leaf_fanout)))}]
  set per_leaf [expr {int(ceil([llength $sorted] / double($leaf_count)))}]
  set leaves {}
  for {set i 0} {$i < $leaf_count} {incr i} {
    set members [lrange $sorted [expr {$i * $per_leaf}] [expr {($i + 1) * $per_leaf - 1}]]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    lappend leaves [list $y $members]
  }
  # mid buffers, where the gate would drive more leaves than strip_mid_fanout
  if {$leaf_count > $::strip_mid_fanout} {
    set mid_count [expr {int(ceil($leaf_count / double($::strip_mid_fanout)))}]
  } else {
    set mid_count 0
  }
  set per_mid [expr {$mid_count ? int(ceil($leaf_count / double($mid_count))) : $leaf_count}]
  for {set m 0} {$m < max(1, $mid_count)} {incr m} {
    set mine [lrange $leaves [expr {$m * $per_mid}] [expr {($m + 1) * $per_mid - 1}]]
    if {$mid_count} {
      set y [expr {[tcl::mathop::+ {*}[lmap leaf $mine {lindex $leaf 0}]] / [llength $mine]}]
      set mid_net [strip_clock_buffer $block strip_clock_mid$m $::strip_clock_buffer $gated $strip_x $y $dbu $strip_group]
    } else {
      set mid_net $gated
    }
    set index [expr {$m * $per_mid}]
    foreach leaf $mine {
      lassign $leaf y members
      set leaf_net [strip_clock_buffer $block strip_clock_leaf$index $::strip_clock_buffer $mid_net $strip_x $y $dbu $strip_group]
      foreach member $members {
        set pin [[lindex $member 1] findITerm CLK]
        $pin disconnect
        $pin connect $leaf_net
      }
      incr index
    }
  }
  puts [format "strip clock: %d repeaters from [$root_buffer getName] at %.1f um height, %d in pair channels, gate at (%.1f, %.1f) um, %d mid and %d leaf buffers of at most %d registers" \
    $count $middle [llength $channels] $strip_x $middle $mid_count $leaf_count $per_leaf]
}

# the strip's mean clock arrival against that of every register, at each corner of the session,
# as the port budgets count it (signoff's clock_arrival procedures, in ps)
proc report_strip_clock {block label} {
  set strip [dict create]
  foreach register [strip_clock_registers $block] {
    dict set strip [$register getName] 1
  }
  set found [::clock_arrival::sinks clk]
  if {![dict size $found]} {
    error "strip clock: no propagated clock arrival"
  }
  dict for {corner pins} $found {
    set all [dict values $pins]
    set values {}
    dict for {pin time} $pins {
      if {[dict exists $strip [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        lappend values $time
      }
    }
    if {[llength $values] != [dict size $strip]} {
      error "strip clock: [llength $values] of [dict size $strip] strip registers have an arrival at $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set strip_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "strip clock %s %s: %d registers %.1f ps, strip's %d %.1f ps (%.1f to %.1f), strip against mean %+.1f ps" \
      $label $corner [llength $all] $mean [llength $values] $strip_mean [tcl::mathfunc::min {*}$values] \
      [tcl::mathfunc::max {*}$values] [expr {$strip_mean - $mean}]]
  }
}
