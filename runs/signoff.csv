name,figure,value
csc_strip,bench_event_latency,14
csc_strip,bench_events_per_cycle,1
csc_strip,bench_readout_cycles,1024
csc_strip,bench_shutter_latency,4
csc_strip,cell_area_um2,98489.5
csc_strip,core_area_um2,171845
csc_strip,die_area_um2,185551
csc_strip,excepted_endpoints,0
csc_strip,exceptions,2
csc_strip,hold_slack_ns,0.054431
csc_strip,period_ns,11.111
csc_strip,power_mw,1.82092
csc_strip,setup_slack_ns,0.310115
csc_strip,synth_cells,12764
csc_strip,timed_endpoints,5448
csc_strip,wire_length_um,427061
