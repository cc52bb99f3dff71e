name,figure,value
csc_strip,bench_event_latency,14
csc_strip,bench_events_per_cycle,1
csc_strip,bench_readout_cycles,1024
csc_strip,bench_shutter_latency,4
csc_strip,cell_area_um2,100409
csc_strip,core_area_um2,168882
csc_strip,die_area_um2,182558
csc_strip,excepted_endpoints,0
csc_strip,exceptions,2
csc_strip,hold_slack_ns,0.055819
csc_strip,period_ns,11.111
csc_strip,power_mw,2.99451
csc_strip,setup_slack_ns,0.22407
csc_strip,synth_cells,12877
csc_strip,timed_endpoints,5456
csc_strip,wire_length_um,443239
csc_top,bench_event_latency,14
csc_top,bench_events_per_cycle,1
csc_top,bench_readout_cycles,1024
csc_top,bench_shutter_latency,4
csc_top,cell_area_um2,196330
csc_top,core_area_um2,7.25219e+06
csc_top,die_area_um2,7.26e+06
csc_top,excepted_endpoints,1942
csc_top,exceptions,16
csc_top,hold_slack_ns,0.046177
csc_top,max_delays_ns,36.611
csc_top,period_ns,11.111
csc_top,power_mw,100.502
csc_top,setup_slack_ns,0.262887
csc_top,synth_cells,11788
csc_top,timed_endpoints,12570
csc_top,wire_length_um,2.47405e+06
