name,figure,value
sequencer,bench_cycles_per_message,4
sequencer,bench_single_session_cycles_per_message,4
sequencer,bench_uncontended_latency_cycles,15
sequencer,bench_workload_end_ns,5790
sequencer,bench_workload_start_ns,1086
sequencer,cell_area_um2,18404.9
sequencer,core_area_um2,76002.6
sequencer,die_area_um2,77271.7
sequencer,excepted_endpoints,9297
sequencer,exceptions,22
sequencer,hold_slack_ns,0.005089
sequencer,max_delays_ns,11.176
sequencer,period_ns,1.176
sequencer,power_mw,109.523
sequencer,setup_slack_ns,0.081576
sequencer,synth_cells,100293
sequencer,timed_endpoints,95840
sequencer,wire_length_um,1.24453e+06
