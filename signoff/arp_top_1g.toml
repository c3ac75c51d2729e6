include = ["signoff/arp_top_1g.limits.toml", "signoff/arp_top.power.toml"]
design = "designs/arp_top.json"
# the top's DRC of the whole die runs past the default time-outs
patience = 4

[files]
synth = "build/arp_top/synth.v"
def = "build/arp_top/9_final.def"
gds = "build/arp_top/9_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "arp_beam"
lef = "build/arp_beam/views/arp_beam.lef"
gds = "build/arp_beam/9_final.gds"
lib = { slow = "build/arp_beam/views/arp_beam_ss.lib", typical = "build/arp_beam/views/arp_beam_tt.lib", fast = "build/arp_beam/views/arp_beam_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/arp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arp_top/shift.sdc"]

# scan ports keep a register's share of the cycle in functional mode, where they carry no function
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# clock, reset and scan enable: the outside driver and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# shift mode at 100 MHz: every port keeps at least the functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset input passes the two-flop synchronizer in top_reset"

[[inserted]]
hold = { scan_en = 0, "u_beam*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement; the chains join the partitions along the floorplan, so every partition's scan inputs are driven by stitched wiring that only shift mode reads, and they are held in the functional comparison"

[[rebuilt]]
committed = "signoff/arp_top.power.toml"
built = "build/arp_top/power_sources.toml"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["shift"]
reason = "the synchronizer flops stay out of the scan chains, so shift mode keeps the same two-flop structure"
