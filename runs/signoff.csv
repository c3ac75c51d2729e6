name,figure,value
arp_beam,bench_gate_pulse_cycles,64
arp_beam,cell_area_um2,6894.24
arp_beam,core_area_um2,20841.9
arp_beam,die_area_um2,21484.5
arp_beam,excepted_endpoints,0
arp_beam,exceptions,2
arp_beam,hold_slack_ns,0.008003
arp_beam,period_ns,1.176
arp_beam,power_mw,40.5864
arp_beam,setup_slack_ns,0.046642
arp_beam,synth_cells,36708
arp_beam,timed_endpoints,35542
arp_beam,wire_length_um,430621
arp_beam_1g,bench_gate_pulse_cycles,64
arp_beam_1g,cell_area_um2,6809.34
arp_beam_1g,core_area_um2,20841.9
arp_beam_1g,die_area_um2,21484.5
arp_beam_1g,excepted_endpoints,0
arp_beam_1g,exceptions,2
arp_beam_1g,hold_slack_ns,0.00062
arp_beam_1g,period_ns,1
arp_beam_1g,power_mw,43.1709
arp_beam_1g,setup_slack_ns,0.023924
arp_beam_1g,synth_cells,37370
arp_beam_1g,timed_endpoints,35614
arp_beam_1g,wire_length_um,417776
arp_beam_eco,bench_gate_pulse_cycles,64
arp_beam_eco,cell_area_um2,6911.27
arp_beam_eco,core_area_um2,20841.9
arp_beam_eco,die_area_um2,21484.5
arp_beam_eco,excepted_endpoints,0
arp_beam_eco,exceptions,2
arp_beam_eco,hold_slack_ns,0.008003
arp_beam_eco,period_ns,1.176
arp_beam_eco,power_mw,40.6111
arp_beam_eco,setup_slack_ns,0.046115
arp_beam_eco,synth_cells,36715
arp_beam_eco,timed_endpoints,35614
arp_beam_eco,wire_length_um,432535
arp_top,bench_gate_pulse_cycles,64
arp_top,cell_area_um2,4210.53
arp_top,core_area_um2,219351
arp_top,die_area_um2,219351
arp_top,excepted_endpoints,4
arp_top,exceptions,6
arp_top,hold_slack_ns,0.006206
arp_top,max_delays_ns,1.176
arp_top,period_ns,1.176
arp_top,power_mw,337.216
arp_top,setup_slack_ns,0.085482
arp_top,synth_cells,14311
arp_top,timed_endpoints,30740
arp_top,wire_length_um,340879
arp_top_1g,bench_gate_pulse_cycles,64
arp_top_1g,cell_area_um2,4286.37
arp_top_1g,core_area_um2,219351
arp_top_1g,die_area_um2,219351
arp_top_1g,excepted_endpoints,4
arp_top_1g,exceptions,6
arp_top_1g,hold_slack_ns,0.012527
arp_top_1g,max_delays_ns,1
arp_top_1g,period_ns,1
arp_top_1g,power_mw,360.48
arp_top_1g,setup_slack_ns,0.047978
arp_top_1g,synth_cells,14281
arp_top_1g,timed_endpoints,30740
arp_top_1g,wire_length_um,340637
arp_top_eco,bench_gate_pulse_cycles,64
arp_top_eco,cell_area_um2,4210.53
arp_top_eco,core_area_um2,219351
arp_top_eco,die_area_um2,219351
arp_top_eco,excepted_endpoints,4
arp_top_eco,exceptions,6
arp_top_eco,hold_slack_ns,0.006186
arp_top_eco,max_delays_ns,1.176
arp_top_eco,period_ns,1.176
arp_top_eco,power_mw,337.406
arp_top_eco,setup_slack_ns,0.085512
arp_top_eco,synth_cells,14311
arp_top_eco,timed_endpoints,30740
arp_top_eco,wire_length_um,340879
