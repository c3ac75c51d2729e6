set_thread_count $::env(THREADS)
source flow/arp_beam/settings.tcl
set build $::env(BEAM_BUILD)
set stage $::env(STAGE)

# libraries
foreach lef $::env(BEAM_LEFS) {
  read_lef $lef
}
define_corners ss ff
foreach lib $::env(BEAM_SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(BEAM_FF_LIBS) {
  read_liberty -corner ff $lib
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
set ::scan_en_free 1
read_sdc $::env(BEAM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
