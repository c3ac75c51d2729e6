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

# the netlist runs each chain through the partitions in instance order, which crosses the die from
# u_beam3 in the north-west to u_beam4 in the south-east; the chains are joined again in the
# floorplan's order, so that every hop is between neighbours and each chain ends at the south end
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set inputs {}
    set outputs {}
    foreach position {0 1 2 3 4 5 6 7} {
        set beam [$block findInst u_beam$position]
        lappend inputs [$beam findITerm "scan_in\[$chain\]"]
        lappend outputs [$beam findITerm "scan_out\[$chain\]"]
    }
    foreach position {0 1 2 3 4 5 6} {
        if {[[lindex $outputs $position] getNet] ne [[lindex $inputs [expr {$position + 1}]] getNet]} {
            error "chain $chain: u_beam$position does not feed u_beam[expr {$position + 1}] in the netlist"
        }
    }
    set links [lmap iterm [lrange $outputs 0 end-1] { $iterm getNet }]
    set entry [[lindex $inputs 0] getNet]
    set exit [[lindex $outputs end] getNet]
    foreach iterm [concat $inputs $outputs] {
        $iterm disconnect
    }
    foreach net $links {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
            error "chain $chain: [$net getName] joins more than two partitions"
        }
    }

    set nets [concat [list $entry] $links [list $exit]]
    foreach position $scan_beam_order net [lrange $nets 0 end-1] next [lrange $nets 1 end] {
        [lindex $inputs $position] connect $net
        [lindex $outputs $position] connect $next
    }
}
puts "scan order of the partitions: [lmap position $scan_beam_order { string cat u_beam $position }]"

save_stage $stage
