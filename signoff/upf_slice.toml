include = "signoff/upf_slice.limits.toml"
design = "designs/upf_slice.json"

[vars]
# where the partitions' own sign-off runs are
blocks = "build/signoff"
# where the partitions' abstracts, timing views and GDS are
views = "build"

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

# Budgets the locked limits leave to the implementation: scan at its pins, the
# streams and the timestamp in shift mode as in func, and the drivers of the
# clock and the reset.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "hin_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "hout_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ts_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# hardened partitions, with the views written from their routed layouts and
# their own sign-off runs
[[macro]]
name = "hdr_pipe"
lef = "$views/hdr_pipe/hdr_pipe.lef"
gds = "$views/hdr_pipe/final.gds"
lib = { slow = "$views/hdr_pipe/hdr_pipe_SS.lib", typical = "$views/hdr_pipe/hdr_pipe_TT.lib", fast = "$views/hdr_pipe/hdr_pipe_FF.lib" }
report = "$blocks/hdr_pipe/report.json"

[[macro]]
name = "rule_bank"
lef = "$views/rule_bank/rule_bank.lef"
gds = "$views/rule_bank/final.gds"
lib = { slow = "$views/rule_bank/rule_bank_SS.lib", typical = "$views/rule_bank/rule_bank_TT.lib", fast = "$views/rule_bank/rule_bank_FF.lib" }
report = "$blocks/rule_bank/report.json"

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
