set_thread_count $::env(THREADS)
source flow/arp_beam/settings.tcl
source flow/common/fence.tcl
set build $::env(BEAM_BUILD)
set stage $::env(STAGE)

# libraries
foreach lef $::env(BEAM_LEFS) {
  read_lef $lef
}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
} else {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(BEAM_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# design
if {[file extension $::env(STAGE_IN)] eq ".v"} {
  read_verilog $::env(STAGE_IN)
  link_design arp_beam
} else {
  read_db $::env(STAGE_IN)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# constraints, with scan_en left free for hold repair on the chains
if {![info exists ::scan_en_free]} {
  set ::scan_en_free 1
}
read_sdc $::env(BEAM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
