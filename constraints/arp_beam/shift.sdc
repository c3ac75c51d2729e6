set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan shift holds scan_en high for the whole test
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]

# scan ports join the neighbouring partitions' chains across the spine
set_input_delay {*}$outside -max 4000 $scan_in
set_input_delay {*}$outside -min 20 $scan_in
set_output_delay {*}$outside -max 4000 $scan_out
set_output_delay {*}$outside -min -10 $scan_out
