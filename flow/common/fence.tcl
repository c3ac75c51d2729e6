# buffers that repair puts in front of a fence's cells join no group, so they would be
# legalized out of the fence: add those whose loads are all in the group and whose drivers
# are ports or the group, through chains of such buffers
proc gather_into_fence {block name} {
  set group [$block findGroup $name]
  set candidates [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      dict set candidates $inst 1
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [dict keys $candidates] {
      set keep 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set member [$other getInst]
          if {$member ne $inst && [$member getGroup] ne $group && ![dict exists $candidates $member]} {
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
  foreach inst [dict keys $candidates] {
    $group addInst $inst
  }
  puts "fence $name: [dict size $candidates] buffers added"
}
