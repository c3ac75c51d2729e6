include = "signoff/arp_beam.limits.toml"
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
