name,figure,value
kanun_seq,bench_cmd_rate_pct,99.21
kanun_seq,bench_dma_rate_pct,100
kanun_seq,bench_read_rate_pct,99.21
kanun_seq,cell_area_um2,3278.82
kanun_seq,core_area_um2,69276
kanun_seq,die_area_um2,69984
kanun_seq,excepted_endpoints,258
kanun_seq,exceptions,15
kanun_seq,hold_slack_ns,-0.45139
kanun_seq,max_delays_ns,13.475
kanun_seq,period_ns,1.25
kanun_seq,power_mw,146.301
kanun_seq,setup_slack_ns,-0.057027
kanun_seq,synth_cells,16373
kanun_seq,timed_endpoints,22972
kanun_seq,wire_length_um,384996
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
