include = "signoff/rcg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rcg/synth.v"
odb = "build/rcg/final.odb"
gds = "build/rcg/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rcg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcg_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the eight chains are stitched on the placed database"
