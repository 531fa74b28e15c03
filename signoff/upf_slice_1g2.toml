include = "signoff/upf_slice_1g2.limits.toml"
design = "designs/upf_slice.json"

[vars]
# where the partitions' own sign-off runs are, each in the folder of its
# configuration's name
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

# budgets the locked limits leave to the implementation: scan at its pins, the
# streams and the timestamp in shift mode as in func, and the drivers of the
# clock and the reset
# in mode func scan_en is held low and scan_in reaches only SI and the
# partitions' scan_in pins, where func cuts its paths
[[timing.port]]
name = "scan_out*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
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
report = "$blocks/hdr_pipe_1g2/report.json"

[[macro]]
name = "rule_bank"
lef = "$views/rule_bank/rule_bank.lef"
gds = "$views/rule_bank/final.gds"
lib = { slow = "$views/rule_bank/rule_bank_SS.lib", typical = "$views/rule_bank/rule_bank_TT.lib", fast = "$views/rule_bank/rule_bank_FF.lib" }
report = "$blocks/rule_bank_1g2/report.json"

[[mode]]
name = "func"
sdc = ["constraints/upf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/upf_slice.shift.sdc"]

[[allow]]
what = "unread_input"
names = ["ts_ns[0]", "ts_ns[1]", "ts_ns[2]", "ts_ns[3]", "ts_ns[4]", "ts_ns[5]", "ts_ns[30]", "ts_ns[31]", "ts_ns[32]", "ts_ns[33]", "ts_ns[34]", "ts_ns[35]", "ts_ns[36]", "ts_ns[37]", "ts_ns[38]", "ts_ns[39]", "ts_ns[40]", "ts_ns[41]", "ts_ns[42]", "ts_ns[43]", "ts_ns[44]", "ts_ns[45]", "ts_ns[46]", "ts_ns[47]", "ts_ns[48]", "ts_ns[49]", "ts_ns[50]", "ts_ns[51]", "ts_ns[52]", "ts_ns[53]", "ts_ns[54]", "ts_ns[55]", "ts_ns[56]", "ts_ns[57]", "ts_ns[58]", "ts_ns[59]", "ts_ns[60]", "ts_ns[61]", "ts_ns[62]", "ts_ns[63]"]
reason = "the meter time is ts_ns[29:6] (64 ns ticks, 24 bits), so the time of day's other bits are not used"

# rst_n is the one asynchronous input, and it enters only the reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func"]
reason = "asynchronous reset, synchronized by two flops at the top and distributed from registers"

# shift times scan_en as a signal, so the synchronizer's D input is live
# there too, while the tester holds rst_n
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["shift"]
reason = "asynchronous reset into the same two-flop synchronizer, which shift times with scan_en free"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"
