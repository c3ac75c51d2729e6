set_thread_count $::env(THREADS)
source flow/arp_top/settings.tcl
set build $::env(TOP_BUILD)
set stage $::env(STAGE)

# libraries, with the partition's abstract and timing views
foreach lef [concat $::env(TOP_LEFS) $::env(BEAM_LEF)] {
    read_lef $lef
}
define_corners ss ff
foreach lib [concat $::env(TOP_SS_LIBS) $::env(BEAM_LIB_SS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(TOP_FF_LIBS) $::env(BEAM_LIB_FF)] {
    read_liberty -corner ff $lib
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# design
if {[file extension $::env(STAGE_IN)] eq ".v"} {
    read_verilog $::env(STAGE_IN)
    link_design arp_top
} else {
    read_db $::env(STAGE_IN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints, with scan_en left free for hold repair on the chains
set ::scan_en_free 1
if {$stage in {8_route 9_final}} {
    set ::clock_tree_built 1
}
read_sdc constraints/arp_top/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

proc bounds {name} {
    set box [[$::block findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# partition rows from the south, each on the y grid so that its M4 and M6 pins meet the top's tracks
proc beam_rows {beam_height} {
    set rows {}
    set y [expr {ceil($::strip / $::beam_y_grid - 1e-6) * $::beam_y_grid}]
    foreach position {0 1 2 3} {
        lappend rows $y
        set y [expr {ceil(($y + $beam_height + $::channel) / $::beam_y_grid - 1e-6) * $::beam_y_grid}]
    }
    return $rows
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}
