include = "signoff/hdr_pipe.limits.toml"
design = "build/eco/designs/hdr_pipe.json"

# the patched RTL resynthesized, and release 1.1's routed layout after the
# metal-only ECO
[files]
synth = "build/eco/hdr_pipe/synth.v"
def = "build/eco/hdr_pipe/final.def"
gds = "build/eco/hdr_pipe/final.gds"

[frozen]
start = "build/hdr_pipe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
reason = "release 1.2 changes release 1.1's routed layout in the metal and via layers alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the nets that the ECO plan rewires, and their neighbours that the router
# may move
[[goal]]
figure = "nets_rerouted"
max = 24

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# the rest of the slice, which the bench runs around this partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# port budgets of the partition, as derived in the plan
# the first entry that matches binds
[[timing.port]]
name = "hout_ready"
modes = ["func", "shift"]
input_ns = [-0.015, 0.54]
output_ns = [-0.01, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "hin_*"
modes = ["func", "shift"]
input_ns = [-0.015, 0.55]
output_ns = [-0.01, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "hout_*"
modes = ["func", "shift"]
input_ns = [-0.015, 0.55]
output_ns = [-0.01, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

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
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.7]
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
