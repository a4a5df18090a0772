name,figure,value
bise_eru,bench_replay_cycles,1174
bise_eru,bench_replay_cycles_long,1277
bise_eru,bench_rx_cycles,1080
bise_eru,bench_rx_frames,360
bise_eru,bench_tx_cycles,1080
bise_eru,bench_tx_frames,360
bise_eru,cell_area_um2,9446.35
bise_eru,core_area_um2,34292.2
bise_eru,die_area_um2,35943.8
bise_eru,excepted_endpoints,2438
bise_eru,exceptions,27
bise_eru,hold_slack_ns,0.004712
bise_eru,max_delays_ns,1.25
bise_eru,period_ns,1.25
bise_eru,power_mw,102.859
bise_eru,rx_cycles_per_frame,3
bise_eru,setup_slack_ns,0.006092
bise_eru,synth_cells,58063
bise_eru,timed_endpoints,49632
bise_eru,tx_cycles_per_frame,3
bise_eru,wire_length_um,664924
bise_eru_1_1,bench_replay_cycles,1174
bise_eru_1_1,bench_replay_cycles_long,1277
bise_eru_1_1,bench_rx_cycles,1080
bise_eru_1_1,bench_rx_frames,360
bise_eru_1_1,bench_tx_cycles,1080
bise_eru_1_1,bench_tx_frames,360
bise_eru_1_1,cell_area_um2,9446.97
bise_eru_1_1,core_area_um2,34292.2
bise_eru_1_1,die_area_um2,35943.8
bise_eru_1_1,excepted_endpoints,2438
bise_eru_1_1,exceptions,27
bise_eru_1_1,hold_slack_ns,0.004712
bise_eru_1_1,max_delays_ns,1.25
bise_eru_1_1,period_ns,1.25
bise_eru_1_1,power_mw,102.859
bise_eru_1_1,rx_cycles_per_frame,3
bise_eru_1_1,setup_slack_ns,0.006092
bise_eru_1_1,synth_cells,58063
bise_eru_1_1,timed_endpoints,49632
bise_eru_1_1,tx_cycles_per_frame,3
bise_eru_1_1,wire_length_um,664931
bise_eru_1_2,bench_replay_cycles,1174
bise_eru_1_2,bench_replay_cycles_long,1277
bise_eru_1_2,bench_rx_cycles,1080
bise_eru_1_2,bench_rx_frames,360
bise_eru_1_2,bench_tx_cycles,1080
bise_eru_1_2,bench_tx_frames,360
bise_eru_1_2,cell_area_um2,9462.2
bise_eru_1_2,core_area_um2,34292.2
bise_eru_1_2,die_area_um2,35943.8
bise_eru_1_2,excepted_endpoints,2445
bise_eru_1_2,exceptions,27
bise_eru_1_2,hold_slack_ns,0.004704
bise_eru_1_2,max_delays_ns,1.25
bise_eru_1_2,period_ns,1.25
bise_eru_1_2,power_mw,102.907
bise_eru_1_2,rx_cycles_per_frame,3
bise_eru_1_2,setup_slack_ns,0.004842
bise_eru_1_2,synth_cells,57893
bise_eru_1_2,timed_endpoints,49708
bise_eru_1_2,tx_cycles_per_frame,3
bise_eru_1_2,wire_length_um,669843
bise_eru_2_0,bench_replay_cycles,1174
bise_eru_2_0,bench_replay_cycles_long,1277
bise_eru_2_0,bench_rx_cycles,1080
bise_eru_2_0,bench_rx_frames,360
bise_eru_2_0,bench_tx_cycles,1080
bise_eru_2_0,bench_tx_frames,360
bise_eru_2_0,cell_area_um2,10366.2
bise_eru_2_0,core_area_um2,34292.2
bise_eru_2_0,die_area_um2,35943.8
bise_eru_2_0,excepted_endpoints,2445
bise_eru_2_0,exceptions,27
bise_eru_2_0,hold_slack_ns,0.005164
bise_eru_2_0,max_delays_ns,1.25
bise_eru_2_0,period_ns,1.25
bise_eru_2_0,power_mw,106.671
bise_eru_2_0,rx_cycles_per_frame,3
bise_eru_2_0,setup_slack_ns,0.005751
bise_eru_2_0,synth_cells,61750
bise_eru_2_0,timed_endpoints,50442
bise_eru_2_0,tx_cycles_per_frame,3
bise_eru_2_0,wire_length_um,734463
