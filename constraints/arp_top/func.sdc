set_units -time ps -capacitance fF

# clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode
# functional mode holds scan_en low, so every scan flop takes its functional input; the layout
# leaves it free, so that the chains also get hold repair at the functional clock
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# design rules
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
if {[info commands at_mean_arrival] eq ""} {
    source $::env(SIGNOFF_HOME)/sdc.tcl
}
set outside [at_mean_arrival clk]

# samples and configuration
set s_axis_in [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$outside -max 455 $s_axis_in
set_input_delay {*}$outside -min 0 $s_axis_in
set_output_delay {*}$outside -max 455 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# moments
set m_axis_out [get_ports m_axis_* -filter "direction == output"]
set_output_delay {*}$outside -max 400 $m_axis_out
set_output_delay {*}$outside -min 0 $m_axis_out
set_input_delay {*}$outside -max 400 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# feedthrough
set_input_delay {*}$outside -max 555 [get_ports ft_in*]
set_input_delay {*}$outside -min 0 [get_ports ft_in*]
set_output_delay {*}$outside -max 505 [get_ports ft_out*]
set_output_delay {*}$outside -min 0 [get_ports ft_out*]

# scan ports carry no function in this mode and keep the share of a register beside the pin
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asynchronous and enters the two-flop synchronizer in top_reset. Its wire to the
# first stage is bounded to one cycle, and hold is left out because the synchronizer takes
# an arrival at any time.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
