name,figure,value
cms_tile,bench_bank_accesses_per_cycle,8
cms_tile,bench_barrier_release_cycles,5
cms_tile,bench_dma_read_beats_per_cycle,1
cms_tile,bench_dma_read_first_beat_cycles,14
cms_tile,bench_load_hits_per_cycle,1
cms_tile,bench_load_miss_cycles,14
cms_tile,bench_stores_per_cycle,1
cms_tile,bench_virus_end_ns,8270.5
cms_tile,bench_virus_start_ns,6826.01
cms_tile,cell_area_um2,3151.57
cms_tile,core_area_um2,5926.25
cms_tile,die_area_um2,6076.48
cms_tile,excepted_endpoints,0
cms_tile,exceptions,4
cms_tile,hold_slack_ns,0.010875
cms_tile,period_ns,1.111
cms_tile,power_mw,3.72247
cms_tile,setup_slack_ns,0.018973
cms_tile,synth_cells,15988
cms_tile,timed_endpoints,17340
cms_tile,wire_length_um,139382
cobar_cms,bench_bank_accesses_per_cycle,8
cobar_cms,bench_barrier_release_cycles,5
cobar_cms,bench_dma_read_beats_per_cycle,1
cobar_cms,bench_dma_read_first_beat_cycles,14
cobar_cms,bench_load_hits_per_cycle,1
cobar_cms,bench_load_miss_cycles,14
cobar_cms,bench_stores_per_cycle,1
cobar_cms,bench_virus_end_ns,8270.5
cobar_cms,bench_virus_start_ns,6826.01
cobar_cms,cell_area_um2,10081.8
cobar_cms,core_area_um2,139912
cobar_cms,die_area_um2,141554
cobar_cms,excepted_endpoints,1786
cobar_cms,exceptions,22
cobar_cms,hold_slack_ns,0.001005
cobar_cms,max_delays_ns,11.111
cobar_cms,period_ns,1.111
cobar_cms,power_mw,226.952
cobar_cms,setup_slack_ns,0.005048
cobar_cms,synth_cells,43373
cobar_cms,timed_endpoints,63782
cobar_cms,wire_length_um,977992
