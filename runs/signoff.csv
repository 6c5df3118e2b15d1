name,figure,value
snapshot_engine,bench_destages_in_flight,80
snapshot_engine,bench_lookup_latency_cycles,5
snapshot_engine,bench_lookup_rate_pct,99.99
snapshot_engine,bench_order_entries,80
snapshot_engine,bench_passthrough_cycles,2
snapshot_engine,cell_area_um2,5576.79
snapshot_engine,core_area_um2,21167
snapshot_engine,destage_occupancy,0
snapshot_engine,die_area_um2,22450.5
snapshot_engine,excepted_endpoints,12
snapshot_engine,exceptions,4
snapshot_engine,hold_slack_ns,0.002425
snapshot_engine,max_delays_ns,1.25
snapshot_engine,period_ns,1.25
snapshot_engine,power_mw,70.666
snapshot_engine,setup_slack_ns,0.035322
snapshot_engine,synth_cells,26455
snapshot_engine,timed_endpoints,37248
snapshot_engine,wire_length_um,425711
