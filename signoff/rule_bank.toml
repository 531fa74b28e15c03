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
