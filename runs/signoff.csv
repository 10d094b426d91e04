name,figure,value
mtc_partition,bench_alternate_rate_permille,1000
mtc_partition,bench_bist_cycles,10835
mtc_partition,bench_bist_done_ns,138636
mtc_partition,bench_bist_start_ns,51286
mtc_partition,bench_event_rate_permille,1000
mtc_partition,bench_hot_pixel_cycles_per_event,2.5
mtc_partition,bench_packet_beats,265
mtc_partition,bench_partition_cycles_per_event,2
mtc_partition,bench_readout_stall_cycles_max,318
mtc_partition,bench_readout_stall_cycles_min,312
mtc_partition,cell_area_um2,345327
mtc_partition,core_area_um2,1.33051e+06
mtc_partition,die_area_um2,1.35033e+06
mtc_partition,excepted_endpoints,0
mtc_partition,exceptions,2
mtc_partition,hold_slack_ns,0.069878
mtc_partition,period_ns,7.3
mtc_partition,power_mw,43.4298
mtc_partition,setup_slack_ns,0.105588
mtc_partition,synth_cells,16904
mtc_partition,timed_endpoints,34256
mtc_partition,wire_length_um,1.02261e+06
mtc_top,bench_alternate_rate_permille,1000
mtc_top,bench_bist_cycles,10835
mtc_top,bench_bist_done_ns,138636
mtc_top,bench_bist_start_ns,51286
mtc_top,bench_event_rate_permille,1000
mtc_top,bench_hot_pixel_cycles_per_event,2.5
mtc_top,bench_packet_beats,265
mtc_top,bench_partition_cycles_per_event,2
mtc_top,bench_readout_stall_cycles_max,318
mtc_top,bench_readout_stall_cycles_min,312
mtc_top,cell_area_um2,428231
mtc_top,core_area_um2,7.36953e+06
mtc_top,die_area_um2,7.42604e+06
mtc_top,excepted_endpoints,8039
mtc_top,exceptions,19
mtc_top,hold_slack_ns,0.096728
mtc_top,max_delays_ns,77.3
mtc_top,period_ns,7.3
mtc_top,power_mw,202.158
mtc_top,setup_slack_ns,0.392817
mtc_top,synth_cells,15808
mtc_top,timed_endpoints,53984
mtc_top,wire_length_um,1.89693e+06
mtc_top-eco1,bench_alternate_rate_permille,1000
mtc_top-eco1,bench_bist_cycles,10835
mtc_top-eco1,bench_bist_done_ns,138636
mtc_top-eco1,bench_bist_start_ns,51286
mtc_top-eco1,bench_event_rate_permille,1000
mtc_top-eco1,bench_hot_pixel_cycles_per_event,2.5
mtc_top-eco1,bench_packet_beats,265
mtc_top-eco1,bench_partition_cycles_per_event,2
mtc_top-eco1,bench_readout_stall_cycles_max,319
mtc_top-eco1,bench_readout_stall_cycles_min,313
mtc_top-eco1,cell_area_um2,424620
mtc_top-eco1,core_area_um2,7.36953e+06
mtc_top-eco1,die_area_um2,7.42604e+06
mtc_top-eco1,excepted_endpoints,8029
mtc_top-eco1,exceptions,19
mtc_top-eco1,hold_slack_ns,0.098772
mtc_top-eco1,max_delays_ns,77.3
mtc_top-eco1,period_ns,7.3
mtc_top-eco1,power_mw,204.817
mtc_top-eco1,setup_slack_ns,0.465563
mtc_top-eco1,synth_cells,15806
mtc_top-eco1,timed_endpoints,53979
mtc_top-eco1,wire_length_um,2.01909e+06
