set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# the layout leaves scan_en free, so that shift paths get hold repair at the functional clock
if {![info exists ::scan_en_free] || !$::scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

set scan_shift 0

source [file join [file dirname [info script]] ports.sdc]
