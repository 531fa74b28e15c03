# repair on the extracted wires, then route the changed nets again
remove_fillers
global_route -start_incremental
flow::slow_early_leaves
flow::size_pipe_clock_buffer {}
flow::size_bank_clock_buffers {}
repair_timing -setup
flow::pad_hold_endpoints $eco_hold_margin

# The stream-port buffers take 1.26 mW, sized up for the top's side of the
# stream inputs, and many keep setup to spare. Power recovery may size them
# down, and leaves every other cell as it is.
set held {}
foreach inst [[flow::block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [string match input* [$inst getName]]} continue
  lappend held [$inst getName]
}
set held [get_cells $held]
set_dont_touch $held
repair_timing -recover_power 100 -setup_margin 0
unset_dont_touch $held

# Repair on the global routes moved up to 560 crossbar gates to SLVT for
# paths that keep 60 ps and more once routed (run 35). A second recovery
# takes the logic back down to a margin, with the port buffers held,
# because recovered together the stream inputs fell below zero and the
# whole recovery was taken back.
set held {}
foreach inst [[flow::block] getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isDoNotTouch] || [regexp $logic_recovery_cells [$inst getName]]} continue
  lappend held [$inst getName]
}
set held [get_cells $held]
set_dont_touch $held
repair_timing -recover_power 100 -setup_margin $logic_recovery_margin
unset_dont_touch $held
detailed_placement
global_route -end_incremental
filler_placement $flow::fill_cells
global_connect
detailed_route \
  -output_drc $flow::build/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
