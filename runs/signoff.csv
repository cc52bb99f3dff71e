name,figure,value
csc_strip,bench_event_latency,14
csc_strip,bench_events_per_cycle,1
csc_strip,bench_readout_cycles,1024
csc_strip,bench_shutter_latency,4
csc_strip,cell_area_um2,98456.9
csc_strip,core_area_um2,171845
csc_strip,die_area_um2,185551
csc_strip,excepted_endpoints,0
csc_strip,exceptions,2
csc_strip,hold_slack_ns,0.057481
csc_strip,period_ns,11.111
csc_strip,power_mw,1.8165
csc_strip,setup_slack_ns,0.116712
csc_strip,synth_cells,12764
csc_strip,timed_endpoints,5448
csc_strip,wire_length_um,426776
csc_top,bench_event_latency,14
csc_top,bench_events_per_cycle,1
csc_top,bench_readout_cycles,1024
csc_top,bench_shutter_latency,4
csc_top,cell_area_um2,195306
csc_top,core_area_um2,7.25219e+06
csc_top,die_area_um2,7.26e+06
csc_top,excepted_endpoints,2018
csc_top,exceptions,16
csc_top,hold_slack_ns,0.051164
csc_top,max_delays_ns,36.611
csc_top,period_ns,11.111
csc_top,power_mw,95.9878
csc_top,setup_slack_ns,0.361569
csc_top,synth_cells,11885
csc_top,timed_endpoints,12513
csc_top,wire_length_um,2.51059e+06
