name,figure,value
llr_tile,bench_latency_cycles,19
llr_tile,bench_symbols_per_cycle,48
llr_tile,cell_area_um2,6632.22
llr_tile,core_area_um2,9872.41
llr_tile,die_area_um2,10306.3
llr_tile,excepted_endpoints,0
llr_tile,exceptions,2
llr_tile,hold_slack_ns,0.008092
llr_tile,period_ns,0.9033
llr_tile,power_mw,23.1502
llr_tile,setup_slack_ns,0.000678
llr_tile,synth_cells,44593
llr_tile,timed_endpoints,17751
llr_tile,wire_length_um,296278
