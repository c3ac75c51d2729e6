# scan flops in one serpentine over the core, cut into chains of equal length
set band [expr {round(5.4 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $along $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops for $scan_chains chains"
}

set record [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      $output connect $previous
    }
  }

  # the port's tie-off, and any port buffer behind it, give way to the chain's last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set orphan [$port getNet]
  $port connect $previous
  while {$orphan ne "NULL" && [llength [$orphan getBTerms]] == 0 && [llength [$orphan getITerms]] == 1} {
    set driver [[lindex [$orphan getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} break
    set input [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $orphan
    set orphan $input
  }
  puts $record "chain $chain length [expr {$last - $first + 1}] first [[lindex $flops $first 2] getName] last [[lindex $flops $last 2] getName]"
}
close $record
puts [exec cat $build/scan_chains.txt]
