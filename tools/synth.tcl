# settings as key=value words, the rest are rtl files
set settings [dict create box {} view {} vt {} threads 1]
set rtl_files {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        if {$key in {box view vt}} {
            dict lappend settings $key $value
        } else {
            dict set settings $key $value
        }
    } else {
        lappend rtl_files $word
    }
}
foreach key {top out sdc} {
    if {![dict exists $settings $key]} {
        error "synth.tcl needs $key=VALUE"
    }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

set_thread_count [dict get $settings threads]

# slow corner, the thresholds named by vt= in their order
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set thresholds [dict get $settings vt]
if {$thresholds eq ""} {
    set thresholds {LVT RVT}
}
foreach vt $thresholds {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# macros last, since the first library sets the units
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# timing views of the partitions, where they exist
foreach view [dict get $settings view] {
    read_liberty $view
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
flow_source $platform/setRC.tcl

# every flop must have a scan twin of the same output, because the flops are
# swapped for SDFH cells after the floorplan. DFFHQx4 has Q where SDFH has only
# QN, and no scan flop has an asynchronous set or reset or a falling clock.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN*
    SDF* ICG* DHL* DLL*
}

# rtl, with the partitions as black boxes at the top
set box_options {}
foreach box [dict get $settings box] {
    lappend box_options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$box_options $rtl_files

# registers pair by name with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# paths get 5% more late derate here than in the layout, as room for what
# placement and the clock tree lose. The port delays count from the mean clock
# arrival at the registers, so no clock tree latency may shift them.
set_layout_estimate -figures {derate 0.05 latency 0}

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
report_check_types > $out/synth_limits.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
