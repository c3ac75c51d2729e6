# samples
set_input_delay {*}$outside -max 550 [get_ports {smp_data[*]}]
set_input_delay {*}$outside -max 340 [get_ports {smp_user[*]}]
set_input_delay {*}$outside -max 290 [get_ports smp_last]
set_input_delay {*}$outside -max 265 [get_ports smp_valid]
set_input_delay {*}$outside -min 20 $samples_in
set_output_budget -max 200 $samples_out
set_output_budget -min -10 $samples_out

# moments
set_input_delay {*}$outside -max 430 $moments_in
set_input_delay {*}$outside -min 20 $moments_in
set_output_budget -max 200 $moments_out
set_output_budget -min -55 [get_ports {mom_data[*]}]
set_output_budget -min -50 [get_ports {mom_user[*] mom_last}]
set_output_budget -min -10 [get_ports mom_valid]

# reset and modes
# ft_enable is a tie at the top and keeps the spine budget, since a clock gate held
# enabled by case analysis passes no edge in the timer
set_input_delay {*}$outside -max 530 [get_ports rst_n]
set_input_delay {*}$outside -max 200 [get_ports {ft_enable scan_en}]
set_input_delay {*}$outside -min 20 $control_in

# feedthrough
set_input_delay {*}$outside -max 800 $feedthrough_in
set_input_delay {*}$outside -min -5 $feedthrough_in
set_output_budget -max 200 $feedthrough_out
set_output_budget -min -40 $feedthrough_out

# scan ports
if {$scan_shift} {
  set_input_delay {*}$outside -max 4000 $scan_in
  set_output_budget -max 5465 $scan_out
} else {
  set_input_delay {*}$outside -max 750 $scan_in
  set_output_budget -max 660 $scan_out
}
set_input_delay {*}$outside -min 20 $scan_in
set_output_budget -min -10 $scan_out
