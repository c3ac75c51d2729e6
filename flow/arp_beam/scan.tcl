source flow/arp_beam/setup.tcl

# functional flops to scan flops of the same flavour, in place and under the same name;
# the chains are stitched after placement
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx[0-9]_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> flavour]} continue
  if {[string match $scan_skip_pattern [$inst getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour] $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "scan flops: $swapped"

write_def $build/$stage.def
write_db $build/$stage.odb
