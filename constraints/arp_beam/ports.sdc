# propagated clocks after the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the state SRAMs have a typical view only, so their own delays get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# design rules
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

# interfaces
set samples_in [get_ports {smp_valid smp_data[*] smp_user[*] smp_last}]
set samples_out [get_ports smp_credit]
set moments_in [get_ports mom_credit]
set moments_out [get_ports {mom_valid mom_data[*] mom_user[*] mom_last}]
set control_in [get_ports {rst_n ft_enable scan_en}]
set feedthrough_in [get_ports {ft_in[*]}]
set feedthrough_out [get_ports {ft_out[*]}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]

# drivers and loads
# the partition's timing views leave the drivers out, because the model would count the
# clock driver into every arc and the top gives each port its own driver
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [concat $samples_in $moments_in $control_in $feedthrough_in $scan_in]
}
set_load 3 [concat $samples_out $moments_out $feedthrough_out $scan_out]

# budgets from the mean clock arrival at the registers: the 1 GHz grade's version 2, or the
# one that port_budgets names
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_HOME)/sdc.tcl
}
set outside [at_mean_arrival clk]
# Budgets count from the mean clock arrival as a number in a session of one corner (sign-off and
# flat timing). Counted from the register nearest the mean, they take the clock reconvergence
# credit of the branches that it shares with the port registers, which the top's registers, on
# branches of their own, do not have. The layout's sessions hold two corners and keep the register,
# because the number is taken when the constraints are read, before the wires are extracted (the
# mean at SS read 211 ps there against 319 ps at sign-off), and so does a written SDC
# (budgets_at_register), whose numbers would hold at one corner.
proc budget_mean {side} {
  if {[info exists ::budgets_at_register] || [catch {mean_clock_arrival clk} mean]} {
    return ""
  }
  return $mean
}
proc set_input_budget {side delay ports} {
  upvar 1 outside outside
  set mean [budget_mean $side]
  if {$mean eq ""} {
    set_input_delay {*}$outside $side $delay $ports
  } else {
    set_input_delay -clock clk $side [expr {$delay + $mean}] $ports
  }
}
proc set_output_budget {side delay ports} {
  upvar 1 outside outside
  set mean [budget_mean $side]
  if {$mean eq ""} {
    set_output_delay {*}$outside $side $delay $ports
  } else {
    set_output_delay -clock clk $side [expr {$delay - $mean}] $ports
  }
}
set budget_version [expr {[info exists ::port_budgets] ? $::port_budgets : 2}]
source [file join [file dirname [info script]] budgets_1g_v$budget_version.sdc]
