include = ["signoff/iwate_bf.limits.toml", "signoff/iwate_bf.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/iwate_bf.v"
def = "build/final/iwate_bf.def"
gds = "build/final/iwate_bf.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the 32 chains stitched after global placement"

[power]
from_ns = "form_start_ns"
to_ns = "form_end_ns"

[[rebuilt]]
committed = "signoff/iwate_bf.sources.toml"
built = "build/power/iwate_bf.sources.toml"
