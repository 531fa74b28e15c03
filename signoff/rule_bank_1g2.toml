include = "signoff/rule_bank_1g2.limits.toml"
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

# port budgets of the partition, as the constraints set them
# the first entry that matches binds

# scan at the test clock. In mode func scan_en is held low and scan_in
# reaches only SI, where func cuts its paths, so neither has a budget there.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the last register of a chain still drives scan_out in mode func
[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the spine: requests, meter time and sweep limit in, responses, ready and
# sweep_due out
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.53]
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
