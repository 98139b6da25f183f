name,figure,value
io_home_agent,bench_invalidation_round_trip_cycles,240
io_home_agent,bench_shared_write_interval_cycles,8.226
io_home_agent,bench_tracker_entries,32
io_home_agent,bench_write_interval_cycles,2
io_home_agent,bench_write_latency_cycles,6
io_home_agent,cell_area_um2,10969.8
io_home_agent,core_area_um2,37182.1
io_home_agent,die_area_um2,38071.4
io_home_agent,excepted_endpoints,756
io_home_agent,exceptions,26
io_home_agent,hold_slack_ns,0.004335
io_home_agent,max_delays_ns,1.176
io_home_agent,period_ns,1.176
io_home_agent,power_mw,58.3915
io_home_agent,setup_slack_ns,0.014273
io_home_agent,shared_write_interval_ratio,1.0968
io_home_agent,synth_cells,71374
io_home_agent,timed_endpoints,46445
io_home_agent,wire_length_um,753931
