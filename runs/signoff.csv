name,figure,value
sequencer,bench_cap_alignment_session_12_pops_per_period,12
sequencer,bench_cap_alignment_session_13_pops_per_period,12
sequencer,bench_cap_alignment_session_14_pops_per_period,12
sequencer,bench_cap_alignment_session_15_pops_per_period,12
sequencer,bench_cycles_per_message,4
sequencer,bench_gap_boundary_gap_1_b_after_a_cycles,12
sequencer,bench_gap_boundary_gap_5_b_after_a_cycles,12
sequencer,bench_single_session_cycles_per_message,4
sequencer,bench_uncontended_latency_cycles,15
sequencer,bench_workload_end_ns,5785.3
sequencer,bench_workload_start_ns,1081.3
sequencer,cell_area_um2,17339.5
sequencer,core_area_um2,76002.6
sequencer,die_area_um2,77271.7
sequencer,excepted_endpoints,9643
sequencer,exceptions,22
sequencer,hold_slack_ns,0.009509
sequencer,max_delays_ns,11.176
sequencer,period_ns,1.176
sequencer,power_mw,91.5603
sequencer,setup_slack_ns,0.045449
sequencer,synth_cells,93507
sequencer,timed_endpoints,96534
sequencer,wire_length_um,1.21512e+06
sequencer_eco1,bench_cycles_per_message,4
sequencer_eco1,bench_single_session_cycles_per_message,4
sequencer_eco1,bench_uncontended_latency_cycles,15
sequencer_eco1,bench_workload_end_ns,5790
sequencer_eco1,bench_workload_start_ns,1086
sequencer_eco1,cell_area_um2,17177.7
sequencer_eco1,core_area_um2,76002.6
sequencer_eco1,die_area_um2,77271.7
sequencer_eco1,excepted_endpoints,9603
sequencer_eco1,exceptions,22
sequencer_eco1,hold_slack_ns,0.009703
sequencer_eco1,max_delays_ns,11.176
sequencer_eco1,period_ns,1.176
sequencer_eco1,power_mw,91.1661
sequencer_eco1,setup_slack_ns,0.070059
sequencer_eco1,synth_cells,92657
sequencer_eco1,timed_endpoints,96446
sequencer_eco1,wire_length_um,1.22335e+06
