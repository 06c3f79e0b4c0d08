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

# budgets of the ports that the specification leaves to the team
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
