set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan shift holds scan_en high for the whole test
set_case_analysis 1 [get_ports scan_en]

set scan_shift 1

source [file join [file dirname [info script]] ports.sdc]
