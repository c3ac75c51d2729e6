source flow/arp_beam/setup.tcl

proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# state srams, west pair then east pair by the word's bit order
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  error "expected 4 state srams, found [llength $srams]"
}
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]

# column centred, each sram's pins to the east (MY) or west (R0) as the settings give
set column_bottom [snap [expr {($core_bottom + $core_top - $sram_height) / 2}] $macro_y_grid]
set pair_left [expr {$core_left + $strip_width + $macro_halo}]
foreach pair {0 1} {
  set west [lindex $srams [expr {2 * $pair}]]
  set east [lindex $srams [expr {2 * $pair + 1}]]
  set west_x [snap $pair_left $macro_x_grid]
  set east_x [snap [expr {$west_x + $sram_width + $pair_channel}] $macro_x_grid]
  place_macro -macro_name [$west getName] -location [list $west_x $column_bottom] \
    -orientation [lindex $sram_orientations [expr {2 * $pair}]]
  place_macro -macro_name [$east getName] -location [list $east_x $column_bottom] \
    -orientation [lindex $sram_orientations [expr {2 * $pair + 1}]]
  set pair_left [expr {$east_x + $sram_width + 2 * $macro_halo}]
}

# each pair's state registers fenced in its channel, found from the srams' pins
proc register_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
# a register that loads through its enable multiplexer, which also reads the register back
proc enable_register {mux} {
  set output [lindex [lmap iterm [$mux getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return {}
  }
  set inputs [lmap iterm [$mux getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
  set found {}
  foreach load [[$output getNet] getITerms] {
    set register [$load getInst]
    if {![[$register getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} continue
    set back [[$register findITerm QN] getNet]
    set backs [list $back]
    if {$back ne "NULL"} {
      foreach reader [$back getITerms] {
        if {[string match INV* [[[$reader getInst] getMaster] getName]]} {
          lappend backs [[[$reader getInst] findITerm Y] getNet]
        }
      }
    }
    foreach net $backs {
      if {$net ne "NULL" && $net in $inputs} {
        lappend found $register
        break
      }
    }
  }
  return $found
}
proc registers_ahead {iterm} {
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal]} continue
      if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        # the enable multiplexer joins its register in the fence. Left out, it stood in the band
        # and the read data of both srams ran out through the channel's mouths and back.
        set loaded [enable_register $inst]
        if {[llength $loaded]} {
          lappend found $inst {*}$loaded
        }
      }
    }
  }
  return $found
}
foreach pair {0 1} {
  set west [lindex $srams [expr {2 * $pair}]]
  set east [lindex $srams [expr {2 * $pair + 1}]]
  set channel [odb::dbRegion_create $block pair${pair}_channel]
  odb::dbBox_create $channel [expr {[[$west getBBox] xMax] + round($macro_halo * $dbu)}] [[$west getBBox] yMin] \
    [expr {[[$east getBBox] xMin] - round($macro_halo * $dbu)}] [[$west getBBox] yMax]
  $channel setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $channel pair${pair}_channel]
  set registers [dict create]
  set facing [list $west]
  if {[lindex $sram_orientations [expr {2 * $pair + 1}]] eq "R0"} {
    lappend facing $east
  }
  foreach sram $facing {
    foreach iterm [$sram getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach register [registers_ahead $iterm] {
          dict set registers $register 1
        }
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        set register [register_behind $iterm]
        if {$register ne ""} {
          dict set registers $register 1
          # with its enable multiplexer, whose loop through the register's output would
          # otherwise cross the next sram twice
          set load [[[$register findITerm D] getNet] getFirstOutput]
          if {$load ne "NULL" && $register in [enable_register [$load getInst]]} {
            dict set registers [$load getInst] 1
          }
        }
      }
    }
  }
  foreach register [dict keys $registers] {
    if {[$register getGroup] eq "NULL"} {
      $group addInst $register
    }
  }
  puts "pair $pair channel: [dict size $registers] state registers and their enable multiplexers"
}

# feedthrough strip along the outer edge
set strip [odb::dbRegion_create $block feedthrough_strip]
odb::dbBox_create $strip [$core xMin] [$core yMin] \
  [expr {[$core xMin] + round($strip_width * $dbu)}] [$core yMax]
$strip setRegionType EXCLUSIVE
set strip_group [odb::dbGroup_create $strip feedthrough_strip]
set strip_count 0
foreach bterm [$block getBTerms] {
  if {![string match {ft_in\[*\]} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      $strip_group addInst $inst
      incr strip_count

      # the flop's output inverter stays beside it and drives the bit across the die
      foreach load [[[$inst findITerm QN] getNet] getITerms] {
        if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
          $strip_group addInst [$load getInst]
        }
      }
    }
  }
}
puts "feedthrough strip: $strip_count registers"

# rows cut round the macros, taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_def $build/$stage.def
write_db $build/$stage.odb
