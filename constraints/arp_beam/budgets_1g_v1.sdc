# the 1 GHz grade, version 1: the 850 MHz version 1 with the feedthrough input after the
# grade's outside delay of 555 and the same 126 of spine input buffer
# a spine register beside the pin; ft_enable is a tie at the top and is timed like the
# others, since a clock gate held enabled by case analysis passes no edge in the timer
set_input_budget -max 200 [concat $samples_in $moments_in $control_in]
set_input_budget -min 20 [concat $samples_in $moments_in $control_in]
set_output_budget -max 200 [concat $samples_out $moments_out $feedthrough_out]
set_output_budget -min -10 [concat $samples_out $moments_out $feedthrough_out]

# the beamformer's bus, after the outside delay and the spine's input buffer
set_input_budget -max 681 $feedthrough_in
set_input_budget -min 10 $feedthrough_in

# scan ports: the spine budget in functional mode, where they carry no function, and
# the neighbouring partitions' chains across the spine in scan shift
if {$scan_shift} {
  set scan_delay 4000
} else {
  set scan_delay 200
}
set_input_budget -max $scan_delay $scan_in
set_input_budget -min 20 $scan_in
set_output_budget -max $scan_delay $scan_out
set_output_budget -min -10 $scan_out
