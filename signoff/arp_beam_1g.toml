include = "signoff/arp_beam_1g.limits.toml"
design = "designs/arp_beam.json"

[files]
synth = "build/arp_beam/synth.v"
def = "build/arp_beam/9_final.def"
gds = "build/arp_beam/9_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/arp_beam/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arp_beam/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# the grade's budgets v1: a spine register beside every pin, and the beamformer's bus after the
# outside delay and the spine's input buffer
[[timing.port]]
name = "*"
input_ns = [0.02, 0.2]
output_ns = [-0.01, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "ft_in*"
input_ns = [0.01, 0.681]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [-0.01, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[allow]]
what = "unread_input"
names = ["smp_user[6]", "smp_user[7]"]
reason = "TUSER bits 7 and 6 of a sample beat are reserved and carry no function"
