name,figure,value
kanun_seq,bench_cmd_rate_pct,99.21
kanun_seq,bench_dma_rate_pct,100
kanun_seq,bench_read_rate_pct,99.21
kanun_seq,cell_area_um2,3482.48
kanun_seq,core_area_um2,69243.7
kanun_seq,die_area_um2,69951.7
kanun_seq,excepted_endpoints,359
kanun_seq,exceptions,16
kanun_seq,hold_slack_ns,0.003633
kanun_seq,max_delays_ns,13.475
kanun_seq,period_ns,1.25
kanun_seq,power_mw,144.832
kanun_seq,setup_slack_ns,0.014686
kanun_seq,synth_cells,16700
kanun_seq,timed_endpoints,23010
kanun_seq,wire_length_um,414292
kanun_seq_b,bench_cmd_rate_pct,99.21
kanun_seq_b,bench_dma_rate_pct,100
kanun_seq_b,bench_read_rate_pct,99.21
kanun_seq_b,cell_area_um2,3482.48
kanun_seq_b,core_area_um2,69243.7
kanun_seq_b,die_area_um2,69951.7
kanun_seq_b,excepted_endpoints,359
kanun_seq_b,exceptions,16
kanun_seq_b,hold_slack_ns,0.003633
kanun_seq_b,max_delays_ns,13.475
kanun_seq_b,period_ns,1.25
kanun_seq_b,power_mw,144.863
kanun_seq_b,setup_slack_ns,0.014686
kanun_seq_b,synth_cells,16700
kanun_seq_b,timed_endpoints,23010
kanun_seq_b,top_cells_changed,0
kanun_seq_b,wire_length_um,414292
tile_seq,bench_cmd_rate_pct,99.21
tile_seq,bench_dma_rate_pct,100
tile_seq,bench_read_rate_pct,99.21
tile_seq,cell_area_um2,2595.75
tile_seq,core_area_um2,11476.4
tile_seq,die_area_um2,12003.7
tile_seq,excepted_endpoints,0
tile_seq,exceptions,1
tile_seq,hold_slack_ns,0.010961
tile_seq,period_ns,1.25
tile_seq,power_mw,31.8117
tile_seq,setup_slack_ns,0.039519
tile_seq,synth_cells,13985
tile_seq,timed_endpoints,16053
tile_seq,wire_length_um,212554
tile_seq_b,bench_cmd_rate_pct,99.21
tile_seq_b,bench_dma_rate_pct,100
tile_seq_b,bench_read_rate_pct,99.21
tile_seq_b,cell_area_um2,2599.18
tile_seq_b,core_area_um2,11476.4
tile_seq_b,die_area_um2,12003.7
tile_seq_b,eco_cells,21
tile_seq_b,excepted_endpoints,0
tile_seq_b,exceptions,1
tile_seq_b,hold_slack_ns,0.010988
tile_seq_b,period_ns,1.25
tile_seq_b,power_mw,31.8195
tile_seq_b,setup_slack_ns,0.039104
tile_seq_b,synth_cells,14006
tile_seq_b,timed_endpoints,16083
tile_seq_b,wire_length_um,212664
