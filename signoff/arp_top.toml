include = "signoff/arp_top.limits.toml"
design = "designs/arp_top.json"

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
lib = { slow = "build/arp_beam/views/arp_beam_SS.lib", typical = "build/arp_beam/views/arp_beam_TT.lib", fast = "build/arp_beam/views/arp_beam_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/arp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arp_top/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset input passes the two-flop synchronizer in top_reset"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"
