include = "signoff/davangere_map.limits.toml"
design = "design.json"

[files]
synth = "build/davangere_map/synth/synth.v"
def = "build/davangere_map/final/final.def"
gds = "build/davangere_map/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
