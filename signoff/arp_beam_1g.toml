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

# the grade's budgets v2, from the flat timing of its first assembly; ft_enable and scan_en keep v1
[[timing.port]]
name = "*"
input_ns = [0.02, 0.2]
output_ns = [-0.01, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "smp_data*"
input_ns = [0.02, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "smp_user*"
input_ns = [0.02, 0.33]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "smp_last"
input_ns = [0.02, 0.305]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "smp_valid"
input_ns = [0.02, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "smp_credit"
output_ns = [-0.02, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "mom_credit"
input_ns = [0.02, 0.24]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "mom_data*"
output_ns = [-0.075, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "mom_user*"
output_ns = [-0.075, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "mom_last"
output_ns = [-0.035, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "mom_valid"
output_ns = [-0.025, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.215]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "ft_in*"
input_ns = [-0.01, 0.775]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "ft_out*"
output_ns = [-0.07, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.02, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.01, 0.435]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.02, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.01, 5.205]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[allow]]
what = "unread_input"
names = ["smp_user[6]", "smp_user[7]"]
reason = "TUSER bits 7 and 6 of a sample beat are reserved and carry no function"
