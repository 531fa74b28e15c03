name,figure,value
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
