source flow/arp_top/setup.tcl

# the top's flops to scan flops of the same drive and flavour, in place and under the same name;
# the synchronizer stays out of the chains, and they are stitched after the first placement
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[string match $scan_skip_pattern [$inst getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"
if {$swapped == 0} {
    error "no flop of the top was swapped to a scan flop"
}
global_connect

save_stage $stage
