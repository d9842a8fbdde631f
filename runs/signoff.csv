name,figure,value
bch_decoder,bench_group_cycles,4231
bch_decoder,bench_nested_latency_cycles,4204
bch_decoder,cell_area_um2,9225
bch_decoder,core_area_um2,28672.9
bch_decoder,die_area_um2,30492.7
bch_decoder,excepted_endpoints,2872
bch_decoder,exceptions,15
bch_decoder,hold_slack_ns,0.011414
bch_decoder,max_delays_ns,1.111
bch_decoder,period_ns,1.111
bch_decoder,power_mw,57.7934
bch_decoder,setup_slack_ns,0.021318
bch_decoder,synth_cells,59751
bch_decoder,timed_endpoints,38141
bch_decoder,wire_length_um,467349
