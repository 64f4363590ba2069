name,figure,value
tile_seq,bench_cmd_rate_pct,99.21
tile_seq,bench_dma_rate_pct,100
tile_seq,bench_read_rate_pct,99.21
tile_seq,cell_area_um2,2630.73
tile_seq,core_area_um2,11483.8
tile_seq,die_area_um2,12011.1
tile_seq,excepted_endpoints,0
tile_seq,exceptions,1
tile_seq,hold_slack_ns,0.01252
tile_seq,period_ns,1.25
tile_seq,power_mw,32.1586
tile_seq,setup_slack_ns,0.020104
tile_seq,synth_cells,13871
tile_seq,timed_endpoints,16043
tile_seq,wire_length_um,215186
