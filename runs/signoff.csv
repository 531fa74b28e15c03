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
hdr_pipe,cell_area_um2,5884.18
hdr_pipe,core_area_um2,10076.6
hdr_pipe,die_area_um2,17684
hdr_pipe,excepted_endpoints,0
hdr_pipe,exceptions,1
hdr_pipe,hold_slack_ns,0.011974
hdr_pipe,period_ns,1
hdr_pipe,power_mw,38.7774
hdr_pipe,setup_slack_ns,0.046106
hdr_pipe,synth_cells,24151
hdr_pipe,timed_endpoints,58543
hdr_pipe,wire_length_um,316471
hdr_pipe_1g2,bench_cycles,13913
hdr_pipe_1g2,bench_cycles_per_header,2
hdr_pipe_1g2,bench_headers,6000
hdr_pipe_1g2,bench_lookup_cycles_bank0,8
hdr_pipe_1g2,bench_lookup_cycles_bank1,8
hdr_pipe_1g2,bench_lookup_cycles_bank2,8
hdr_pipe_1g2,bench_lookup_cycles_bank3,8
hdr_pipe_1g2,bench_lookup_cycles_max,8
hdr_pipe_1g2,bench_lookup_cycles_min,8
hdr_pipe_1g2,bench_sweep_cycles_per_header,2.0751
hdr_pipe_1g2,cell_area_um2,6045.41
hdr_pipe_1g2,core_area_um2,10127.4
hdr_pipe_1g2,die_area_um2,17735.9
hdr_pipe_1g2,excepted_endpoints,10984
hdr_pipe_1g2,exceptions,2
hdr_pipe_1g2,hold_slack_ns,0.008952
hdr_pipe_1g2,period_ns,0.833
hdr_pipe_1g2,power_mw,45.8485
hdr_pipe_1g2,setup_slack_ns,0.012627
hdr_pipe_1g2,synth_cells,24238
hdr_pipe_1g2,timed_endpoints,47798
hdr_pipe_1g2,wire_length_um,334156
hdr_pipe_eco,bench_cycles,13913
hdr_pipe_eco,bench_cycles_per_header,2
hdr_pipe_eco,bench_headers,6000
hdr_pipe_eco,bench_lookup_cycles_bank0,8
hdr_pipe_eco,bench_lookup_cycles_bank1,8
hdr_pipe_eco,bench_lookup_cycles_bank2,8
hdr_pipe_eco,bench_lookup_cycles_bank3,8
hdr_pipe_eco,bench_lookup_cycles_max,8
hdr_pipe_eco,bench_lookup_cycles_min,8
hdr_pipe_eco,bench_sweep_cycles_per_header,2.0751
hdr_pipe_eco,cell_area_um2,5884.18
hdr_pipe_eco,core_area_um2,10076.6
hdr_pipe_eco,die_area_um2,17684
hdr_pipe_eco,excepted_endpoints,0
hdr_pipe_eco,exceptions,1
hdr_pipe_eco,hold_slack_ns,0.011974
hdr_pipe_eco,period_ns,1
hdr_pipe_eco,power_mw,38.7797
hdr_pipe_eco,setup_slack_ns,0.046117
hdr_pipe_eco,synth_cells,24230
hdr_pipe_eco,timed_endpoints,58543
hdr_pipe_eco,wire_length_um,316672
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
rule_bank,cell_area_um2,1968.08
rule_bank,core_area_um2,13440.4
rule_bank,die_area_um2,15692.1
rule_bank,excepted_endpoints,0
rule_bank,exceptions,1
rule_bank,hold_slack_ns,0.00892
rule_bank,period_ns,1
rule_bank,power_mw,41.0852
rule_bank,setup_slack_ns,0.045504
rule_bank,synth_cells,10450
rule_bank,timed_endpoints,14577
rule_bank,wire_length_um,190080
rule_bank_1g2,bench_cycles,13913
rule_bank_1g2,bench_cycles_per_header,2
rule_bank_1g2,bench_headers,6000
rule_bank_1g2,bench_lookup_cycles_bank0,8
rule_bank_1g2,bench_lookup_cycles_bank1,8
rule_bank_1g2,bench_lookup_cycles_bank2,8
rule_bank_1g2,bench_lookup_cycles_bank3,8
rule_bank_1g2,bench_lookup_cycles_max,8
rule_bank_1g2,bench_lookup_cycles_min,8
rule_bank_1g2,bench_sweep_cycles_per_header,2.0751
rule_bank_1g2,cell_area_um2,2021.65
rule_bank_1g2,core_area_um2,13562.2
rule_bank_1g2,die_area_um2,15816.7
rule_bank_1g2,excepted_endpoints,2337
rule_bank_1g2,exceptions,2
rule_bank_1g2,hold_slack_ns,0.011287
rule_bank_1g2,period_ns,0.833
rule_bank_1g2,power_mw,37.7492
rule_bank_1g2,setup_slack_ns,0.028713
rule_bank_1g2,synth_cells,11396
rule_bank_1g2,timed_endpoints,11604
rule_bank_1g2,wire_length_um,191375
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
upf_slice,cell_area_um2,809.7
upf_slice,core_area_um2,108571
upf_slice,die_area_um2,110006
upf_slice,excepted_endpoints,4
upf_slice,exceptions,5
upf_slice,hold_slack_ns,0.014628
upf_slice,lookup_cycles_spread,0
upf_slice,max_delays_ns,1
upf_slice,period_ns,1
upf_slice,power_mw,206.103
upf_slice,setup_slack_ns,0.079015
upf_slice,synth_cells,3198
upf_slice,timed_endpoints,9113
upf_slice,wire_length_um,129321
upf_slice_1g2,bench_cycles,13913
upf_slice_1g2,bench_cycles_per_header,2
upf_slice_1g2,bench_headers,6000
upf_slice_1g2,bench_lookup_cycles_bank0,8
upf_slice_1g2,bench_lookup_cycles_bank1,8
upf_slice_1g2,bench_lookup_cycles_bank2,8
upf_slice_1g2,bench_lookup_cycles_bank3,8
upf_slice_1g2,bench_lookup_cycles_max,8
upf_slice_1g2,bench_lookup_cycles_min,8
upf_slice_1g2,bench_sweep_cycles_per_header,2.0751
upf_slice_1g2,cell_area_um2,779.418
upf_slice_1g2,core_area_um2,108571
upf_slice_1g2,die_area_um2,110006
upf_slice_1g2,excepted_endpoints,956
upf_slice_1g2,exceptions,6
upf_slice_1g2,header_rate_mpps,600.24
upf_slice_1g2,hold_slack_ns,0.003917
upf_slice_1g2,lookup_cycles_spread,0
upf_slice_1g2,max_delays_ns,1
upf_slice_1g2,period_ns,0.833
upf_slice_1g2,power_mw,200.421
upf_slice_1g2,setup_slack_ns,0.025187
upf_slice_1g2,synth_cells,3203
upf_slice_1g2,timed_endpoints,8175
upf_slice_1g2,wire_length_um,139343
upf_slice_eco,bench_cycles,13913
upf_slice_eco,bench_cycles_per_header,2
upf_slice_eco,bench_headers,6000
upf_slice_eco,bench_lookup_cycles_bank0,8
upf_slice_eco,bench_lookup_cycles_bank1,8
upf_slice_eco,bench_lookup_cycles_bank2,8
upf_slice_eco,bench_lookup_cycles_bank3,8
upf_slice_eco,bench_lookup_cycles_max,8
upf_slice_eco,bench_lookup_cycles_min,8
upf_slice_eco,bench_sweep_cycles_per_header,2.0751
upf_slice_eco,cell_area_um2,809.7
upf_slice_eco,core_area_um2,108571
upf_slice_eco,die_area_um2,110006
upf_slice_eco,excepted_endpoints,4
upf_slice_eco,exceptions,5
upf_slice_eco,hold_slack_ns,0.014628
upf_slice_eco,lookup_cycles_spread,0
upf_slice_eco,max_delays_ns,1
upf_slice_eco,period_ns,1
upf_slice_eco,power_mw,206.106
upf_slice_eco,setup_slack_ns,0.079021
upf_slice_eco,synth_cells,3198
upf_slice_eco,timed_endpoints,9113
upf_slice_eco,wire_length_um,129321
