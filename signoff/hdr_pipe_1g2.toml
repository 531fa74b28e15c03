include = "signoff/hdr_pipe_1g2.limits.toml"
design = "designs/hdr_pipe.json"

[files]
synth = "build/hdr_pipe/synth.v"
def = "build/hdr_pipe/final.def"
gds = "build/hdr_pipe/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# the rest of the slice, which the bench runs around this partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# port budgets of the partition, as the constraints set them, the same in
# both modes but for scan_en, which mode shift holds at 1
# the first entry that matches binds

# the header streams through the top's port buffers, hout_ready first
[[timing.port]]
name = "hout_ready"
modes = ["func", "shift"]
input_ns = [-0.015, 0.512]
output_ns = [-0.01, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "hin_*"
modes = ["func", "shift"]
input_ns = [-0.015, 0.512]
output_ns = [-0.01, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "hout_*"
modes = ["func", "shift"]
input_ns = [-0.01, 0.52]
output_ns = [-0.01, 0.62]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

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
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the north ports: responses and bank status in, requests and updates out
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/hdr_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdr_pipe.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["hin_desc[48]", "hin_desc[49]", "hin_desc[50]", "hin_desc[51]", "hin_desc[52]", "hin_desc[53]", "hin_desc[54]", "hin_desc[55]", "hin_desc[56]", "hin_desc[57]", "hin_desc[58]", "hin_desc[59]", "hin_desc[60]", "hin_desc[61]", "hin_desc[62]"]
reason = "bits 62:48 of the input descriptor are reserved and ignored by the specification"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"
