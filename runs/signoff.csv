name,figure,value
bch_decoder,bench_group_cycles,4231
bch_decoder,bench_nested_latency_cycles,4204
bch_decoder,cell_area_um2,8898.39
bch_decoder,core_area_um2,28766.3
bch_decoder,die_area_um2,29670.7
bch_decoder,synth_cells,59938
bch_decoder,wire_length_um,0
