include = "signoff/upf_slice.limits.toml"
design = "designs/upf_slice.json"

[files]
synth = "build/upf_slice/synth.v"
def = "build/upf_slice/final.def"
gds = "build/upf_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/upf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upf_slice.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"
