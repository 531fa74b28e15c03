name,figure,value
hdr_pipe,bench_cycles,13913
hdr_pipe,bench_cycles_per_header,2
hdr_pipe,bench_headers,6000
hdr_pipe,bench_lookup_cycles_bank0,8
hdr_pipe,bench_lookup_cycles_bank1,8
hdr_pipe,bench_lookup_cycles_bank2,8
hdr_pipe,bench_lookup_cycles_bank3,8
hdr_pipe,bench_lookup_cycles_max,8
hdr_pipe,bench_lookup_cycles_min,8
hdr_pipe,bench_sweep_cycles_per_header,2.0751
hdr_pipe,cell_area_um2,6030.13
hdr_pipe,core_area_um2,9264.83
hdr_pipe,die_area_um2,16853.5
hdr_pipe,excepted_endpoints,0
hdr_pipe,exceptions,1
hdr_pipe,hold_slack_ns,0.008073
hdr_pipe,period_ns,1
hdr_pipe,power_mw,38.7051
hdr_pipe,setup_slack_ns,0.069235
hdr_pipe,synth_cells,24236
hdr_pipe,timed_endpoints,58543
hdr_pipe,wire_length_um,295897
rule_bank,bench_cycles,13913
rule_bank,bench_cycles_per_header,2
rule_bank,bench_headers,6000
rule_bank,bench_lookup_cycles_bank0,8
rule_bank,bench_lookup_cycles_bank1,8
rule_bank,bench_lookup_cycles_bank2,8
rule_bank,bench_lookup_cycles_bank3,8
rule_bank,bench_lookup_cycles_max,8
rule_bank,bench_lookup_cycles_min,8
rule_bank,bench_sweep_cycles_per_header,2.0751
rule_bank,cell_area_um2,1957.67
rule_bank,core_area_um2,21344.3
rule_bank,die_area_um2,21990.6
rule_bank,excepted_endpoints,0
rule_bank,exceptions,1
rule_bank,hold_slack_ns,0.004292
rule_bank,period_ns,1
rule_bank,power_mw,41.0622
rule_bank,setup_slack_ns,0.046032
rule_bank,synth_cells,10410
rule_bank,timed_endpoints,14577
rule_bank,wire_length_um,222531
upf_slice,bench_cycles,13913
upf_slice,bench_cycles_per_header,2
upf_slice,bench_headers,6000
upf_slice,bench_lookup_cycles_bank0,8
upf_slice,bench_lookup_cycles_bank1,8
upf_slice,bench_lookup_cycles_bank2,8
upf_slice,bench_lookup_cycles_bank3,8
upf_slice,bench_lookup_cycles_max,8
upf_slice,bench_lookup_cycles_min,8
upf_slice,bench_sweep_cycles_per_header,2.0751
upf_slice,cell_area_um2,698.338
upf_slice,core_area_um2,134535
upf_slice,die_area_um2,136125
upf_slice,excepted_endpoints,4
upf_slice,exceptions,5
upf_slice,hold_slack_ns,0.009384
upf_slice,lookup_cycles_spread,0
upf_slice,max_delays_ns,1
upf_slice,period_ns,1
upf_slice,power_mw,205.257
upf_slice,setup_slack_ns,0.052268
upf_slice,synth_cells,3197
upf_slice,timed_endpoints,9113
upf_slice,wire_length_um,143079
