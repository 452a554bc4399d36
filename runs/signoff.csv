name,figure,value
mlse_tile,bench_cycles,2995
mlse_tile,bench_decisions_per_cycle,4
mlse_tile,bench_latency_cycles,110
mlse_tile,bench_latency_spread_cycles,0
mlse_tile,cell_area_um2,4085.61
mlse_tile,core_area_um2,7464.96
mlse_tile,die_area_um2,7842.87
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.010066
mlse_tile,period_ns,1.176
mlse_tile,power_mw,8.17641
mlse_tile,setup_slack_ns,0.012386
mlse_tile,synth_cells,28868
mlse_tile,timed_endpoints,13362
mlse_tile,wire_length_um,144774
