include = "signoff/rule_bank.limits.toml"
design = "designs/rule_bank.json"

[files]
synth = "build/rule_bank/synth.v"
def = "build/rule_bank/final.def"
gds = "build/rule_bank/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# the rest of the slice, which the bench runs around this partition
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# port budgets of the partition, as derived in the plan
# the first entry that matches binds
# scan budgets from the routed top, as the constraints derive them
[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/rule_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rule_bank.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"
