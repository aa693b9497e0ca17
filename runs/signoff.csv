name,figure,value
cms_tile,bench_bank_accesses_per_cycle,8
cms_tile,bench_barrier_release_cycles,5
cms_tile,bench_load_hits_per_cycle,1
cms_tile,bench_stores_per_cycle,1
cms_tile,bench_virus_end_ns,8171.53
cms_tile,bench_virus_start_ns,6727.04
cms_tile,cell_area_um2,3445.56
cms_tile,core_area_um2,6538.37
cms_tile,die_area_um2,6696.07
cms_tile,excepted_endpoints,0
cms_tile,exceptions,4
cms_tile,hold_slack_ns,0.005347
cms_tile,period_ns,1.111
cms_tile,power_mw,4.08081
cms_tile,setup_slack_ns,0.027022
cms_tile,synth_cells,17478
cms_tile,timed_endpoints,18740
cms_tile,wire_length_um,156741
