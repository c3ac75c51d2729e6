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
# branches of their own, do not have. A written SDC keeps the register (budgets_at_register), since
# its numbers would hold at one corner only.
#
# The layout's sessions hold two corners, where one number can't stand for the mean at both. They
# keep the register nearest the mean as the reference, and once the tree is built and its wires are
# estimated or extracted, the layout scripts read the constraints again with budgets_follow_mean
# set: each figure is then moved by the reference register's own offset from the mean at the corner
# that binds it (the slowest corner for -max, the fastest for -min), so that launch and capture
# stand where sign-off's one-corner sessions put them. An output's check against the reference
# takes the clock reconvergence credit of the path common to the launching register and the
# reference, at least the port and the root buffer, so that credit is taken back; an input's
# launch gets none. Without the correction, the register's early arrival launched the inputs'
# hold 8 ps before the mean at FF; read before the wires, the mean as a number was 211 ps at SS
# against 319 ps at sign-off. What remains is measured by make port-figures-beam.
unset -nocomplain ::budget_means
proc budget_mean {side} {
  if {[info exists ::budgets_at_register] || [catch {mean_clock_arrival clk} mean]} {
    return ""
  }
  return $mean
}

# {early late} of a clock pin's rising arrival at one corner, in ps
proc budget_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "budgets: no arrival of clk at [get_full_name $pin] at $corner"
  }
  return [list $early $late]
}

# what a figure against the reference register gains for the layout's sessions: for an input, the
# mean less the reference's launch edge; for an output, the reference's capture edge less the mean,
# and the credit of the common path through the root buffer taken back
proc budget_offset {direction side} {
  upvar 1 outside outside
  if {![info exists ::budgets_follow_mean] || !$::budgets_follow_mean || [info exists ::budgets_at_register]} {
    return 0.0
  }
  set at [lsearch -exact $outside -reference_pin]
  if {$at < 0} {
    error "budgets: the layout's figures follow the mean only against a reference register"
  }
  set reference [lindex $outside [expr {$at + 1}]]
  if {![info exists ::budget_means]} {
    set ::budget_means {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
      dict set ::budget_means $corner [::clock_arrival::mean $pins]
    }
    if {![dict size $::budget_means]} {
      error "budgets: no clock arrival to follow"
    }
  }
  set corners [lsort -real -stride 2 -index 1 $::budget_means]
  set corner [lindex $corners [expr {$side eq "-max" ? "end-1" : 0}]]
  set mean [dict get $::budget_means $corner]
  lassign [budget_arrival $reference $corner] early late
  set loads [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "budgets: the clock port drives [llength $loads] pins, expected the root buffer alone"
  }
  set root_out [get_pins -of_objects [get_cells [[[lindex $loads 0] getInst] getName]] -filter "direction == output"]
  lassign [budget_arrival $root_out $corner] root_early root_late
  set credit [expr {$root_late - $root_early}]
  set sign [expr {$side eq "-max" ? 1 : -1}]
  if {$direction eq "input"} {
    set edge [expr {$side eq "-max" ? $late : $early}]
    return [expr {$mean - $edge}]
  }
  set edge [expr {$side eq "-max" ? $early : $late}]
  return [expr {$edge - $mean + $sign * $credit}]
}
proc set_input_budget {side delay ports} {
  upvar 1 outside outside
  set mean [budget_mean $side]
  if {$mean eq ""} {
    set_input_delay {*}$outside $side [expr {$delay + [budget_offset input $side]}] $ports
  } else {
    set_input_delay -clock clk $side [expr {$delay + $mean}] $ports
  }
}
proc set_output_budget {side delay ports} {
  upvar 1 outside outside
  set mean [budget_mean $side]
  if {$mean eq ""} {
    set_output_delay {*}$outside $side [expr {$delay + [budget_offset output $side]}] $ports
  } else {
    set_output_delay -clock clk $side [expr {$delay - $mean}] $ports
  }
}
set budget_version [expr {[info exists ::port_budgets] ? $::port_budgets : 2}]
source [file join [file dirname [info script]] budgets_1g_v$budget_version.sdc]
