# repair and hold buffers join no group, so they would be legalized out of a fence: add to
# each group the buffers that reach only its cells, macros, ports they read from, and other
# such buffers, as far as they hang together with the group's cells. The first buffer behind
# one of the group's own cells joins too, wherever it drives. Left out, it stood at the end of
# the sram channel, and the channel's nets to the datapath all crowded through its mouths.
proc gather_into_fences {block} {
  foreach group [$block getGroups] {
    set candidates [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] eq "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        dict set candidates $inst 1
      }
    }

    # drop buffers with a neighbour outside the group, or that drive a port
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [dict keys $candidates] {
        set keep 1
        set driven 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source [[$iterm getNet] getFirstOutput]
            if {$source ne "NULL" && [[$source getInst] getGroup] eq $group
                && ![regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
              set driven 1
            }
          }
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          foreach other [$net getITerms] {
            set member [$other getInst]
            if {$member ne $inst && [$member getGroup] ne $group && ![dict exists $candidates $member]
                && ![[$member getMaster] isBlock] && !$driven} {
              set keep 0
            }
          }
          if {[$iterm isOutputSignal] && [llength [$net getBTerms]] > 0} {
            set keep 0
          }
        }
        if {!$keep} {
          dict unset candidates $inst
          set changed 1
        }
      }
    }

    # keep those joined to the group's cells
    set joined [dict create]
    set frontier [$group getInsts]
    while {[llength $frontier]} {
      set next {}
      foreach inst $frontier {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
          foreach other [$net getITerms] {
            set member [$other getInst]
            if {[dict exists $candidates $member] && ![dict exists $joined $member]} {
              dict set joined $member 1
              lappend next $member
            }
          }
        }
      }
      set frontier $next
    }
    foreach inst [dict keys $joined] {
      $group addInst $inst
    }
    puts "fence [$group getName]: [dict size $joined] buffers added"
  }
}
