set design upf_slice
set partitions {rule_bank hdr_pipe}
set macro_lefs [lmap part $partitions { file join [file dirname $flow::build] $part $part.lef }]

proc flow::macro_libraries {corner} {
  return [lmap part $::partitions { file join [file dirname $flow::build] $part ${part}_$corner.lib }]
}

set top_signal_layer M7

# floorplan
# outline and pins of release 1.2's abstract
set pin_table tests/fixtures/upf_slice_release_1.2.pins

# the spine carries 545 hdr_pipe signals on its M3 and M5 tracks, which at
# 18 um would be 62% used
set min_spine_width 18.0

# rows between the south edge and hdr_pipe for the stream ports' own buffers
set port_strip 6.48

# 40 rows, because at 10 um the channel overflowed global routing by a track
# where it turns into the foot of the spine
set channel_height 10.8
set macro_halo {2.0 2.0}
set core_margin 1.08
set pin_layers(horizontal) {M4 M6}
set pin_layers(vertical) {M3 M5}

# M7 keeps one track in three free for the buses above the slice, so supply
# straps are one track wide and sit off the reserved tracks
set reserved_track_period 3
set strap_tracks 90

# placement
set place_density 0.55

# the timestamp registers stay in a strip along the west edge, beside their
# pins. Placed freely they stood toward the meter time registers, and the
# wire from a pin took 47 ps and a repeater 68 ps of the 253 ps that the
# 550 ps input delay leaves.
set timestamp_strip 12.0
proc flow::placement_regions {} {
  set block [flow::block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set west [$core xMin]
  set east [expr {$west + round($::timestamp_strip * $dbu)}]
  set south [$core yMin]
  set north 0
  foreach port [$block getBTerms] {
    if {[string match ts_ns* [$port getName]]} {
      set north [expr {max($north, [[$port getBBox] yMax])}]
    }
  }
  set region [odb::dbRegion_create $block timestamp_strip]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $south $east $north
  set group [odb::dbGroup_create $region timestamp_strip]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp {^ts_q\\?\[} [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "placement: $count timestamp registers in the strip along the west edge"
}

# each timestamp input reaches its register through its port buffer and one
# delay cell, which repair leaves alone. The 0 ps minimum input delay counts
# from the slice's mean clock arrival, and the derates on the registers' own
# branches left hold 38 ps short at FF, against 158 ps of setup at SS. Hold
# repair closed that with 110 to 163 ps of cells at SS, from a tree that the
# clock step timed up to 44 ps late, and missed setup by up to 7.6 ps.
set timestamp_delay_cell HB4xp67_ASAP7_75t_R
proc flow::port_delays {} {
  set count 0
  foreach port [get_ports ts_ns*] {
    set net [get_nets -of_objects $port]
    set buffer_pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $buffer_pins] == 0} continue
    if {[llength $buffer_pins] != 1} {
      error "port delays: [get_full_name $port] has [llength $buffer_pins] loads"
    }
    set buffer [get_cells -of_objects $buffer_pins]
    set buffered [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    set registers [get_pins -of_objects $buffered -filter "direction == input"]
    if {[llength $registers] != 1 || ![string match ts_q* [get_full_name [get_cells -of_objects $registers]]]} {
      error "port delays: [get_full_name $port] does not reach one timestamp register"
    }
    insert_buffer -buffer_cell $::timestamp_delay_cell -load_pins $registers \
      -buffer_name timestamp_delay -net_name timestamp_delayed
    set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $registers] -filter "direction == output"]]
    set_dont_touch [list $net $buffered [get_nets -of_objects $registers] $buffer $delay]
    incr count
  }
  puts "placement: $count timestamp inputs through a port buffer and a [set ::timestamp_delay_cell]"
}

# port budgets of the partitions, by direction and port, as {top partition}
# in ps with the 30 ps of setup uncertainty on top of both. The partitions'
# constraints hold their own side. The top's side is held in mode func by a
# delay at each partition pin, counted from the partition's mean clock
# arrival, because the partitions' timing views carry their actual delays and
# repair would otherwise let the top spend what a partition leaves over.
# In mode func scan_en is held low and scan_in reaches only SI, so neither
# has a share there.
set partition_budgets {
  rule_bank {
    in {scan_en {} scan_in* {} * {500 303}}
    out {scan_out* {500 303} * {530 273}}
  }
  hdr_pipe {
    in {scan_en {} scan_in* {} hin_* {512 291} hout_ready {512 291} * {470 333}}
    out {scan_out* {480 323} hin_ready {620 183} hout_* {620 183} * {590 213}}
  }
}

# the scan pins' budgets at the test clock, as {top partition} in ps, with the
# 30 ps of setup uncertainty on top of both
set partition_shift_budgets {
  rule_bank {
    in {scan_en {1000 8970} scan_in* {1000 8970}}
    out {scan_out* {1000 8970}}
  }
  hdr_pipe {
    in {scan_en {1000 8970} scan_in* {1000 8970}}
    out {scan_out* {1000 8970}}
  }
}

# the wire from a partition pin to its port buffer, which flat timing counts
# to the top's side
set budget_margin 5

# the on-chip variation derate of the constraints, by which the held budgets
# are moved from the clock pin's derated edge to its midway arrival
set clock_derate 0.05

# clock tree and repair
# the buffer that brings hdr_pipe's clock level with the top's registers,
# about 25 ps at SS
set pipe_clock_buffer BUFx4_ASAP7_75t_L
set pipe_clock_step 25.0

# The banks' registers are held 15 to 24 ps ahead of the top's, as in release
# 2.1, by a buffer at each bank's clock pin. Without it the tree builder left
# them 46 ps ahead, and the ECO put 290 hold cells on the banks' responses
# (run 35). The buffer is sized at the clock step on the placement's
# estimates and again in the ECO on the routed wires, because the lead on the
# final wires came out up to 10 ps off the clock step's figure (run 38).
set bank_clock_lead {15 24}
# The ECO sizes them after the leaves, whose sizing moves the top's mean by
# about 3 ps.
# The lead is aimed 3 ps under the middle of the window, because flat
# timing reads each bank about 3 ps further ahead than the top does on its
# own final layout, where the bank's timing view loads the delay buffer
# (19.6 to 22.8 ps against 22.3 to 26.1 ps, run 43). A size inside the
# window comes before one nearer the aim, since a BUFx2 put u_bank2 at
# 12.2 ps, and the RVT sizes fill the steps between the LVT ones, which at
# u_bank2 read 12.2, 22.1 and 25.3 ps from BUFx2 to BUFx4 (run 43).
set bank_clock_aim 16.5
set bank_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

proc flow::register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::partitions} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc flow::banks {} {
  set banks {}
  foreach inst [[flow::block] getInsts] {
    if {[[$inst getMaster] getName] eq "rule_bank"} {
      lappend banks [$inst getName]
    }
  }
  return [lsort $banks]
}

proc flow::bank_lead {bank} {
  set latency [string trim [flow::read_text [file join [file dirname $flow::build] rule_bank rule_bank_SS.latency]]]
  return [expr {[flow::register_arrival] - [get_property [get_pins $bank/clk] arrival_max_rise] - $latency}]
}

proc flow::pipe_lag {} {
  set latency [string trim [flow::read_text [file join [file dirname $flow::build] hdr_pipe hdr_pipe_SS.latency]]]
  return [expr {[flow::register_arrival] - [get_property [get_pins u_hdr_pipe/clk] arrival_max_rise] - $latency}]
}

# The last of hdr_pipe's delay buffers is sized to bring its registers
# nearest the top's. A whole BUFx4 is 25 ps, and with release 2.5's bank
# views the tree left hdr_pipe 40.5 ps early and one BUFx4 8.1 ps, which
# left the stream inputs 0.8 ps of the top's side in flat timing. The LVT
# sizes span only 1.4 ps there, so the RVT ones come first.
set pipe_clock_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
proc flow::size_pipe_clock_buffer {renew} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_hdr_pipe/clk]] -filter "direction == output"]]
  if {![string match pipe_clock_delay* [get_full_name $driver]]} {
    puts "clock: u_hdr_pipe/clk has no delay buffer to size"
    return
  }
  set before [get_property $driver ref_name]
  set best {}
  foreach cell $::pipe_clock_buffers {
    replace_cell $driver $cell
    eval $renew
    set lag [flow::pipe_lag]
    if {$best eq "" || abs($lag) < abs([lindex $best 1])} {
      set best [list $cell $lag]
    }
  }
  replace_cell $driver [lindex $best 0]
  eval $renew
  puts [format "clock: hdr_pipe's registers %.1f ps before the top's behind a %s, which was a %s" \
    [flow::pipe_lag] [lindex $best 0] $before]
}

# each bank's clock buffer at the size that brings its registers nearest the
# middle of the lead, with the parasitics renewed by the given command
proc flow::size_bank_clock_buffers {renew} {
  set aim $::bank_clock_aim
  lassign $::bank_clock_lead low high
  foreach bank [flow::banks] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $bank/clk]] -filter "direction == output"]]
    if {![string match bank_clock_delay* [get_full_name $driver]]} {
      error "clock: $bank/clk is not driven by its delay buffer but by [get_full_name $driver]"
    }
    set before [get_property $driver ref_name]
    set best {}
    foreach cell $::bank_clock_buffers {
      replace_cell $driver $cell
      eval $renew
      set lead [flow::bank_lead $bank]
      set miss [expr {$lead < $low ? $low - $lead : ($lead > $high ? $lead - $high : 0)}]
      set cost [list $miss [expr {abs($lead - $aim)}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 2 0] || ([lindex $cost 0] == [lindex $best 2 0] && [lindex $cost 1] < [lindex $best 2 1])} {
        set best [list $cell $lead $cost]
      }
    }
    replace_cell $driver [lindex $best 0]
    eval $renew
    puts [format "clock: %s's registers %.1f ps ahead of the top's behind a %s, which was a %s" \
      $bank [flow::bank_lead $bank] [lindex $best 0] $before]
  }
}

# The routed tree clocks the leaves near the root, on the west edge, up to
# 20 ps before the top's mean, where the placement's estimates had them
# within 12 ps of every other leaf, and sign-off read 31.2 ps of skew
# against the tree's 30 ps (run 38). The ECO therefore sizes down the leaf
# buffers whose first register comes more than 15 ps before the mean, to the
# size that brings it nearest 15 ps, on the routed wires.
set clock_leaf_lead 15.0
# With release 2.5's bank views the leaves of the west strip's and the east
# corner's spare flip-flops, one register each, stayed 43 and 38 ps ahead at
# the smallest buffer, and check-clocks read 42.3 ps of skew against 30 (run
# 43). Such a leaf may take an RVT delay cell, which gives 10 to 20 ps more
# per size at 22 to 26 ps of slew at its one register.
set clock_leaf_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_delays {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set clock_leaf_delay_sinks 2

proc flow::slow_early_leaves {} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::partitions} continue
    dict lappend sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set slowed 0
  dict for {net pins} $sinks {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
    if {![string match clkbuf_leaf_* [get_full_name $driver]]} continue
    set lead [expr {[flow::register_arrival] - [flow::first_arrival $pins]}]
    if {$lead <= $::clock_leaf_lead} continue
    set before [get_property $driver ref_name]
    set best [list $before $lead]
    set cells $::clock_leaf_buffers
    if {[llength $pins] <= $::clock_leaf_delay_sinks} {
      lappend cells {*}$::clock_leaf_delays
    }
    foreach cell $cells {
      replace_cell $driver $cell
      set with [expr {[flow::register_arrival] - [flow::first_arrival $pins]}]
      if {abs($with - $::clock_leaf_lead) < abs([lindex $best 1] - $::clock_leaf_lead)} {
        set best [list $cell $with]
      }
    }
    replace_cell $driver [lindex $best 0]
    puts [format "clock: %s's first register %.1f ps before the top's mean, %.1f ps behind a %s, which was a %s" \
      [get_full_name $driver] $lead [lindex $best 1] [lindex $best 0] $before]
    incr slowed
  }
  puts "clock: $slowed leaf buffers sized for the leaves' lead"
}

proc flow::first_arrival {pins} {
  set first {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$first eq "" || $arrival < $first} {
      set first $arrival
    }
  }
  return $first
}

# repair may swap to SLVT, within the 25% share
set slvt_repair 1
set clock_skew_limit 30

# The clock trunks run on M5 and up, so that the tree is balanced on the M6
# and M5 that they take along the channel and up the spine. Priced over M2 to
# M7, the trunks along the channel came out up to 28 ps faster than those up
# the spine once routed, and the tree read 42.5 ps of skew at sign-off. On M4
# a trunk also took the last track where the channel turns into the spine.
set clock_trunk_layers M5-$top_signal_layer

# hold is repaired to 10 ps behind the tree, and on the global routes only
# where it fails. A margin just under zero keeps repair from padding the ends
# that it judges met too narrowly, which on the banks' responses took 324
# hold cells, against 290 in all once the ECO repaired hold on the extracted
# wires alone (run 35).
set hold_margin 10
set route_hold_margin -0.1

# Sign-off read the top's hold at FF 2 to 6 ps below the flow's own figure on
# the scan and timestamp inputs at the west edge (runs 26 and 29), and 4.5 ps
# in all, under the 5 ps margin, so the ECO on the extracted wires repairs
# hold to 10 ps.
set eco_hold_margin 10

# The layout tool's hold repair put 152 cells, most on the banks' responses,
# to bring 5 endpoints of the routed top up to the margin, and in trials 350
# and 297 cells at margins of 8 and 6 ps (run 43). The ECO therefore pads
# each endpoint under the margin at its own pin, with the first of these
# cells that brings it to the margin and keeps setup in every scene.
set hold_pad_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc flow::pad_hold_endpoints {margin} {
  set padded 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set before [get_property $pin slack_min]
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[[[flow::block] findNet $net] isDoNotTouch]} {
      puts [format "hold: %s at %.1f ps, on a net that repair must not change" $name $before]
      continue
    }
    set pad [insert_buffer -net $net -load_pins [list $pin] -buffer_cell [lindex $::hold_pad_cells 0] \
      -buffer_name hold_pad -net_name hold_pad_net]
    set cell [get_cells [$pad getName]]
    set chosen ""
    foreach master $::hold_pad_cells {
      replace_cell $cell $master
      if {[get_property $pin slack_min] >= $margin && [get_property $pin slack_max] >= 0} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "hold: %s at %.1f ps, no pad brings it to %.1f ps with setup kept" $name $before $margin]
      replace_cell $cell [lindex $::hold_pad_cells 0]
    } else {
      puts [format "hold: %s from %.1f to %.1f ps behind a %s" $name $before [get_property $pin slack_min] $chosen]
    }
    incr padded
  }
  puts "hold: $padded endpoints padded"
}

# synthesized gates and those that repair rebuilt, which the ECO's second
# power recovery may size down to this setup margin. With repair's buffers
# free too, the stream outputs fell under the margin and the recovery was
# taken back.
set logic_recovery_cells {^(_\d+_|remap\d+)$}
set logic_recovery_margin 10

# routing
set route_adjustment(pins) 0.25

# In the spine M5 carries the long wires between hdr_pipe and the crossbar, so
# fewer of its tracks are held back, as in the bank. At 15%, one M5 edge beside
# the arbiters overflowed global routing at placement.
set route_adjustment(upper) 0.10
