namespace eval flow {
  variable root [file normalize [file join [file dirname [info script]] .. ..]]
  variable platform $::env(FLOW_HOME)/platforms/asap7
  variable level $::env(LEVEL)
  variable build [file normalize [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "$root/build/$level"}]]
  variable level_dir [file join $root flow $level]

  # physical cells, decap first so that every gap wide enough takes it. Each
  # threshold has its own, because a filler must match its neighbours' implant.
  variable fill_cells {}
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach vt {R L SL} {
      lappend fill_cells ${size}_ASAP7_75t_$vt
    }
  }
  variable physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
}

# regions that hold groups of cells from global placement on, kept by a
# level's setup.tcl
proc flow::placement_regions {} {
}

# port buffers that a level places in its floorplan, kept by its floorplan.tcl
proc flow::port_buffers {} {
}

# delay cells that a level puts at its input ports, kept by its setup.tcl
proc flow::port_delays {} {
}

# port buffers that a level sizes for hold once its tree stands, kept by its
# setup.tcl
proc flow::size_port_delays {} {
}

# routing obstructions of a level, put in once its grid stands
proc flow::routing_obstructions {} {
}

# options that only the installed layout tool takes come from tools/, so the
# flow reads the same with another tool
proc flow::tool_options {command} {
  return {}
}
if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
  source $::env(FLOW_TOOL_OPTIONS)
}

# blockages that only global placement sees, kept by a level's setup.tcl.
# Detailed placement takes a partial blockage for a full one over the taps.
proc flow::placement_blockages {} {
  return {}
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
source $flow::level_dir/setup.tcl

set netlist $flow::build/synth.v
set sdc_file $flow::root/constraints/$design.$mode.sdc

source [file join [file dirname [info script]] liberty.tcl]

proc flow::cell_libraries {corner} {
  variable platform
  variable build
  set libs {}
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      # SIMPLE RVT at FF comes in two releases, and the older one matches the rest
      lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]] 0]
    }
    set sequential $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend libs [flow::clock_gate_library $sequential [file join [file dirname $build] liberty]]
  }
  return $libs
}

# A repair session times every scene at once: func at SS for setup, func at
# FF and shift at FF for hold, so that no hold cell costs the other mode's
# timing unseen. A scene is MODE_CORNER.
set repair_scenes {func_SS func_FF shift_FF}

proc flow::scene_corners {scenes} {
  return [lsort -unique [lmap scene $scenes { lindex [split $scene _] end }]]
}

proc flow::read_libraries {{scenes ""}} {
  variable platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  set corners [expr {[llength $scenes] < 2 ? $::corner : [flow::scene_corners $scenes]}]
  foreach corner $corners {
    foreach lib [concat [flow::cell_libraries $corner] [flow::macro_libraries $corner]] {
      read_liberty $lib
    }
  }
}

proc flow::read_timing {} {
  variable platform
  flow::read_constraints
  source $platform/setRC.tcl

  # The weak cells stay barred, the hold delay cells too outside hold repair.
  # SLVT is open to repair (design, setup and hold) only where a level's
  # setup.tcl allows it. The clock tree takes its own LVT buffers.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  if {![info exists ::slvt_repair] || !$::slvt_repair} {
    set_dont_use {*_ASAP7_75t_SL}
  }
}

# setup repair, then hold repair with the hold delay cells, because with plain
# buffers alone hold repair put 8,200 cells into hdr_pipe and with them 6,100.
# Left free for every repair, the delay cells served as port buffers and slew
# repeaters too, and a stream input of hdr_pipe took four of them in a row.
proc flow::repair_setup_hold {hold_margin} {
  set delay_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}
  repair_timing -setup
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells
}

# late clock arrivals at a level's own registers, without memories, clock
# gates and partitions
proc flow::register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $cell] || [string match ICG* $cell] || ([info exists ::partitions] && $cell in $::partitions)} continue
    lappend pins $pin
  }
  return $pins
}

proc flow::clock_spread {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

# The routed tree can come out with its branches far apart, where the
# placement's estimates had them within the builder's bound. Each buffer of
# the tree, one at a time, takes the size that narrows the spread of the
# registers' late arrivals most, over two rounds, as long as setup keeps the
# floor given or what it had. The clock gates keep their size, because the
# netlist simulations model only the one that the wrapper instantiates, so
# the buffers take every LVT size and the smaller RVT ones, for finer steps.
# With the six sizes of the tree builder alone the bank's spread stayed at
# 24.7 ps, 25.1 ps on fresh wires (run 43).
proc flow::balance_clock_tree {setup_floor} {
  set buffers {}
  foreach size {2 3 4 5 6f 8 10 12f 16f} {
    lappend buffers BUFx${size}_ASAP7_75t_L
  }
  foreach size {2 3 4 5 6f 8} {
    lappend buffers BUFx${size}_ASAP7_75t_R
  }
  set pins [flow::register_clock_pins]
  set cells [get_cells -quiet clkbuf*]
  set spread [flow::clock_spread $pins]
  set floor [expr {min($setup_floor, [sta::worst_slack -max])}]
  puts [format "clock: registers' late arrivals %.1f ps apart before balancing, setup kept at %.1f ps or more" $spread $floor]
  set resized 0
  for {set round 1} {$round <= 2} {incr round} {
    foreach cell $cells {
      set before [get_property $cell ref_name]
      if {![regexp {^BUFx} $before]} continue
      set sizes $buffers
      set best [list $before $spread]
      foreach size $sizes {
        if {$size eq $before} continue
        replace_cell $cell $size
        set with [flow::clock_spread $pins]
        if {$with < [lindex $best 1] - 0.05 && [sta::worst_slack -max] >= $floor} {
          set best [list $size $with]
        }
      }
      replace_cell $cell [lindex $best 0]
      if {[lindex $best 0] ne $before} {
        incr resized
      }
      set spread [lindex $best 1]
    }
    puts [format "clock: registers' late arrivals %.1f ps apart after round %d, %d cells resized" $spread $round $resized]
  }
}

# Each scene has a mode of its own, because a delay in the constraints has
# no corner, and the top's held budgets count from each corner's latency.
# The extracted wires are read once the scenes stand.
proc flow::define_scenes {scenes} {
  if {[llength $scenes] < 2} return
  foreach scene $scenes {
    set corner [lindex [split $scene _] end]
    set_mode $scene
    define_scene $scene -mode $scene \
      -liberty [concat [flow::cell_libraries $corner] [flow::macro_libraries $corner]]
  }
  set ::scenes $scenes
}

proc flow::read_constraints {} {
  if {![info exists ::scenes]} {
    flow::read_scene_constraints $::mode $::corner $::sdc_file
    return
  }
  foreach scene $::scenes {
    lassign [split $scene _] mode corner
    set_mode $scene
    flow::read_scene_constraints $mode $corner [file join $flow::root constraints $::design.$mode.sdc]
  }
  set_mode [lindex $::scenes 0]
}

proc flow::read_scene_constraints {mode corner sdc} {
  read_sdc $sdc
  if {[info exists ::partition_budgets] && $mode eq "func"} {
    flow::hold_top_budgets $corner
  }
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
  }
}

# the top's side of every partition pin: a required time at an input pin and
# an arrival at an output pin, each at the partition's share after its mean
# clock arrival. Once the tree stands, that arrival is the clock at the
# partition's clk pin plus the latency inside it, which its abstract step
# writes beside the views. Before the tree every register is clocked at the
# ideal edge, the top's and the slice's reference too, so the share counts
# from that edge.
proc flow::hold_top_budgets {corner} {
  variable build
  set count 0
  set unheld 0
  foreach inst [[flow::block] getInsts] {
    set level [[$inst getMaster] getName]
    if {$level ni $::partitions} continue
    set name [$inst getName]
    set latency 0.0
    set reference [list -clock clk]
    set credit 0.0
    if {[info exists ::clock_tree_built]} {
      set latency [string trim [flow::read_text [file join [file dirname $build] $level ${level}_$corner.latency]]]
      lappend reference -reference_pin [get_pins $name/clk]
      set credit [flow::midway_credit $name/clk $corner]
    }
    foreach pin [get_pins $name/*] {
      set port [get_property $pin lib_pin_name]
      set direction [get_property $pin direction]
      if {$port eq "clk" || $direction ni {input output}} continue
      set share ""
      set matched 0
      foreach {pattern figure} [dict get $::partition_budgets $level [expr {$direction eq "input" ? "in" : "out"}]] {
        if {[string match $pattern $port]} {
          set share [lindex $figure 1]
          set matched 1
          break
        }
      }
      if {!$matched} {
        error "budgets: no share for $name/$port"
      }
      if {$share eq ""} {
        incr unheld
        continue
      }
      if {$direction eq "input"} {
        set_output_delay {*}$reference -max [expr {$share - $latency + $::budget_margin - $credit}] $pin
      } else {
        set_input_delay {*}$reference -max [expr {$share + $latency + $::budget_margin - $credit}] $pin
      }
      incr count
    }
  }
  puts "budgets: the top's side held at $count partition pins at $corner, $unheld pins without a share"
}

# The reference pin gives a required time at the partition's clock pin at
# its early arrival, and an arrival at its late one. Flat timing and the
# partition's own constraints count each share from the midway arrival, which
# with the constraints' symmetric derate d lies d/(1+d) of the late arrival
# before it at SS and d/(1-d) of the early arrival after it at FF. With
# several corners loaded a pin's late arrival is the slow corner's and its
# early arrival the fast one's, which are the two that this needs.
proc flow::midway_credit {pin corner} {
  set_propagated_clock [all_clocks]
  set derate $::clock_derate
  if {$corner eq "FF"} {
    return [expr {[get_property [get_pins $pin] arrival_min_rise] * $derate / (1 - $derate)}]
  }
  return [expr {[get_property [get_pins $pin] arrival_max_rise] * $derate / (1 + $derate)}]
}

proc flow::load_netlist {} {
  flow::read_libraries
  read_verilog $::netlist
  link_design $::design
  flow::read_timing
}

# a stage's extracted wires are read ahead of the constraints, as sign-off
# reads them, because the constraints pick their clock reference by arrival
proc flow::load_stage {stage {scenes ""} {spef ""}} {
  variable build
  flow::read_libraries $scenes
  read_db [file join $build $stage.odb]
  flow::define_scenes $scenes
  if {[info exists ::placement_padding]} {
    lassign $::placement_padding masters sites
    set_placement_padding -masters [get_lib_cells $masters] -left $sites -right $sites
  }
  if {$spef ne ""} {
    read_spef $spef
  }
  flow::read_timing
  set_routing_layers -signal M2-$::top_signal_layer -clock [flow::clock_layers M2]
}

# the layers of the clock tree's trunks, from the lowest given up to the top
# layer unless a level names its own. The estimates, and the tree builder
# with them, price a trunk by the layers that it may be routed on, whatever
# set_wire_rc -clock says, so a level that names them has its tree balanced
# on the layers that the router gives it.
proc flow::clock_layers {bottom} {
  if {[info exists ::clock_trunk_layers]} {
    return $::clock_trunk_layers
  }
  return $bottom-$::top_signal_layer
}

proc flow::save_stage {stage} {
  variable build
  variable physical_cells
  set cells 0
  foreach inst [[flow::block] getInsts] {
    if {[[$inst getMaster] getName] ni $physical_cells} {
      incr cells
    }
  }
  puts "$stage: $cells cells, not counting taps, decap and fill"
  flow::report_utilization
  file mkdir $build
  write_db [file join $build $stage.odb]
  write_def [file join $build $stage.def]
}

proc flow::block {} {
  return [ord::get_db_block]
}

proc flow::microns {dbu} {
  return [expr {double($dbu) / [[flow::block] getDbUnitsPerMicron]}]
}

proc flow::snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc flow::is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc flow::std_cell_area {} {
  variable physical_cells
  set area 0.0
  foreach inst [[flow::block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER} && [$master getName] ni $physical_cells} {
      set area [expr {$area + [flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
    }
  }
  return $area
}

# cell area once the scan swap has given every plain flop its SDFH twin, which
# is the area that the planned utilization counts
proc flow::scan_cell_area {} {
  set db [ord::get_db]
  set area [flow::std_cell_area]
  foreach inst [[flow::block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
      set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
      set area [expr {$area + [flow::microns [expr {[$twin getWidth] - [$master getWidth]}]] * [flow::microns [$master getHeight]]}]
    }
  }
  return $area
}

proc flow::master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [flow::microns [$master getWidth]] [flow::microns [$master getHeight]]]
}

proc flow::find_macro {name} {
  set found {}
  foreach inst [[flow::block] getInsts] {
    if {[flow::is_macro $inst] && [regexp "(^|\[./\])${name}(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# macros left to right, each after a gap rounded down to the site grid
# macros without a gap abut exactly, because snapped to the site grid they stood
# 20 nm apart and their M4 obstructions broke the minimum spacing
proc flow::place_row {x y specs} {
  set site 0.054
  foreach {name orient gap} $specs {
    set inst [flow::find_macro $name]
    if {$gap > 0} {
      set x [expr {floor(($x + $gap) / $site + 1e-9) * $site}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set x [expr {$x + [flow::microns [[$inst getMaster] getWidth]]}]
  }
  return $x
}

proc flow::ports {args} {
  set found {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend found [get_full_name $port]
    }
  }
  return [lsort -unique $found]
}

proc flow::report_utilization {} {
  set rows 0.0
  foreach row [[flow::block] getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [flow::microns [$box dx]] * [flow::microns [$box dy]]}]
  }
  set cells [flow::std_cell_area]
  puts [format "utilization %.1f%% (cells %.0f um2, rows %.0f um2)" [expr {100.0 * $cells / $rows}] $cells $rows]
}

proc flow::outline {core_width core_height margin} {
  variable platform
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl
  set_routing_layers -signal M2-$::top_signal_layer -clock M2-$::top_signal_layer
  puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
}

# routing blockages over every Nth track of a layer, across the whole die
proc flow::reserve_tracks {layer_name period} {
  set block [flow::block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  set index 0
  foreach x [$grid getGridX] {
    if {$index % $period == 0} {
      odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
      incr count
    }
    incr index
  }
  puts "reserved $count tracks of $layer_name"
}

proc flow::read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
