name,figure,value
nishio_bnr,bench_idle_end_ns,192675
nishio_bnr,bench_idle_start_ns,167426
nishio_bnr,bench_latency_cycles,23
nishio_bnr,bench_pixels_per_kcycle,1000
nishio_bnr,bench_stream_end_ns,245652
nishio_bnr,bench_stream_start_ns,191514
nishio_bnr,cell_area_um2,926422
nishio_bnr,core_area_um2,4.74832e+06
nishio_bnr,die_area_um2,5.13742e+06
nishio_bnr,excepted_endpoints,1710
nishio_bnr,exceptions,27
nishio_bnr,hold_slack_ns,0.033362
nishio_bnr,latency_spread_cycles,0
nishio_bnr,max_delays_ns,8.4
nishio_bnr,period_ns,8.417
nishio_bnr,power_mw,156.491
nishio_bnr,setup_slack_ns,-0.793892
nishio_bnr,synth_cells,42137
nishio_bnr,timed_endpoints,36655
nishio_bnr,wire_length_um,4.57402e+06
