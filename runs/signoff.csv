name,figure,value
arp_beam,bench_gate_pulse_cycles,64
arp_beam,cell_area_um2,6801.02
arp_beam,core_area_um2,20841.9
arp_beam,die_area_um2,21484.5
arp_beam,excepted_endpoints,0
arp_beam,exceptions,2
arp_beam,hold_slack_ns,0.006817
arp_beam,period_ns,1.176
arp_beam,power_mw,39.6388
arp_beam,setup_slack_ns,0.04672
arp_beam,synth_cells,36708
arp_beam,timed_endpoints,35542
arp_beam,wire_length_um,482228
