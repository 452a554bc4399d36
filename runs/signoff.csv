name,figure,value
mlse_tile,bench_cycles,2995
mlse_tile,bench_decisions_per_cycle,4
mlse_tile,bench_latency_cycles,110
mlse_tile,bench_latency_spread_cycles,0
mlse_tile,cell_area_um2,3936.85
mlse_tile,core_area_um2,7464.96
mlse_tile,die_area_um2,7842.87
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.003046
mlse_tile,period_ns,1.176
mlse_tile,power_mw,8.13618
mlse_tile,setup_slack_ns,0.043615
mlse_tile,synth_cells,28868
mlse_tile,timed_endpoints,13362
mlse_tile,wire_length_um,144378
mlse_top,bench_cycles,2995
mlse_top,bench_decisions_per_cycle,4
mlse_top,bench_latency_cycles,110
mlse_top,bench_latency_spread_cycles,0
mlse_top,cell_area_um2,1882.37
mlse_top,core_area_um2,92800.7
mlse_top,die_area_um2,94243.3
mlse_top,excepted_endpoints,8
mlse_top,exceptions,10
mlse_top,hold_slack_ns,0.002992
mlse_top,max_delays_ns,3.528
mlse_top,period_ns,1.176
mlse_top,power_mw,102.39
mlse_top,setup_slack_ns,0.059538
mlse_top,synth_cells,8967
mlse_top,timed_endpoints,10882
mlse_top,wire_length_um,160707
