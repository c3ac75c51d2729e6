# the 1 GHz grade, version 2, from the flat timing of the grade's first assembly
# samples
set_input_budget -max 340 [get_ports {smp_data[*]}]
set_input_budget -max 330 [get_ports {smp_user[*]}]
set_input_budget -max 305 [get_ports smp_last]
set_input_budget -max 200 [get_ports smp_valid]
set_input_budget -min 20 $samples_in
set_output_budget -max 200 $samples_out
set_output_budget -min -20 $samples_out

# moments
set_input_budget -max 240 $moments_in
set_input_budget -min 20 $moments_in
set_output_budget -max 200 $moments_out
set_output_budget -min -75 [get_ports {mom_data[*] mom_user[*]}]
set_output_budget -min -35 [get_ports mom_last]
set_output_budget -min -25 [get_ports mom_valid]

# reset and modes
# ft_enable is a tie at the top and keeps the spine budget, since a clock gate held
# enabled by case analysis passes no edge in the timer
set_input_budget -max 215 [get_ports rst_n]
set_input_budget -max 200 [get_ports {ft_enable scan_en}]
set_input_budget -min 20 $control_in

# feedthrough
set_input_budget -max 775 $feedthrough_in
set_input_budget -min -10 $feedthrough_in
set_output_budget -max 200 $feedthrough_out
set_output_budget -min -70 $feedthrough_out

# scan ports
if {$scan_shift} {
  set_input_budget -max 4000 $scan_in
  set_output_budget -max 5205 $scan_out
} else {
  set_input_budget -max 520 $scan_in
  set_output_budget -max 435 $scan_out
}
set_input_budget -min 20 $scan_in
set_output_budget -min -10 $scan_out
