include = "signoff/upf_slice.limits.toml"
design = "build/eco/designs/upf_slice.json"

# release 1.1's top with hdr_pipe after the ECO: the top's own layout is
# release 1.1's, copied, and its GDS takes the new hdr_pipe
[files]
synth = "build/upf_slice/synth.v"
def = "build/eco/upf_slice/final.def"
gds = "build/eco/upf_slice/final.gds"

# the frozen check refuses a start layout equal to the final one, which the
# top's is, so the top is held to release 1.1's routed netlist
[frozen]
start = "build/upf_slice/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "release 1.2 changes only the inside of hdr_pipe, so the top keeps release 1.1's netlist and layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# budgets the locked limits leave to the implementation: scan at its pins, the
# streams and the timestamp in shift mode as in func, and the drivers of the
# clock and the reset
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
lef = "build/eco/hdr_pipe/hdr_pipe.lef"
gds = "build/eco/hdr_pipe/final.gds"
lib = { slow = "build/eco/hdr_pipe/hdr_pipe_SS.lib", typical = "build/eco/hdr_pipe/hdr_pipe_TT.lib", fast = "build/eco/hdr_pipe/hdr_pipe_FF.lib" }
report = "build/eco/signoff/hdr_pipe/report.json"

[[macro]]
name = "rule_bank"
lef = "build/rule_bank/rule_bank.lef"
gds = "build/rule_bank/final.gds"
lib = { slow = "build/rule_bank/rule_bank_SS.lib", typical = "build/rule_bank/rule_bank_TT.lib", fast = "build/rule_bank/rule_bank_FF.lib" }
report = "build/eco/signoff/rule_bank/report.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after placement"
