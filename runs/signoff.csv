name,figure,value
hje_shuffle,bench_cycles,18828
hje_shuffle,bench_flush_cycles,183
hje_shuffle,bench_host_tuples_per_cycle,1.918
hje_shuffle,bench_link_to_result_cycles,21
hje_shuffle,bench_probe_to_result_cycles,14
hje_shuffle,bench_probe_tuples_per_cycle,0.929
hje_shuffle,bench_receive_tuples_per_cycle,1.882
hje_shuffle,cell_area_um2,3621.8
hje_shuffle,core_area_um2,6449.73
hje_shuffle,die_area_um2,14441
hje_shuffle,excepted_endpoints,0
hje_shuffle,exceptions,2
hje_shuffle,hold_slack_ns,0.009217
hje_shuffle,period_ns,0.943
hje_shuffle,power_mw,134.04
hje_shuffle,setup_slack_ns,0.038772
hje_shuffle,synth_cells,17230
hje_shuffle,timed_endpoints,20968
hje_shuffle,wire_length_um,260262
hje_shuffle_a1,bench_cycles,18828
hje_shuffle_a1,bench_flush_cycles,203
hje_shuffle_a1,bench_host_tuples_per_cycle,1.908
hje_shuffle_a1,bench_link_to_result_cycles,21
hje_shuffle_a1,bench_probe_to_result_cycles,14
hje_shuffle_a1,bench_probe_tuples_per_cycle,0.842
hje_shuffle_a1,bench_receive_tuples_per_cycle,1.882
hje_shuffle_a1,cell_area_um2,3621.8
hje_shuffle_a1,core_area_um2,6449.73
hje_shuffle_a1,die_area_um2,14441
hje_shuffle_a1,excepted_endpoints,0
hje_shuffle_a1,exceptions,2
hje_shuffle_a1,hold_slack_ns,0.009124
hje_shuffle_a1,period_ns,0.943
hje_shuffle_a1,power_mw,134.046
hje_shuffle_a1,setup_slack_ns,0.039071
hje_shuffle_a1,synth_cells,17244
hje_shuffle_a1,timed_endpoints,20968
hje_shuffle_a1,wire_length_um,260469
hje_shuffle_b0,bench_cycles,18828
hje_shuffle_b0,bench_flush_cycles,203
hje_shuffle_b0,bench_host_tuples_per_cycle,1.908
hje_shuffle_b0,bench_link_to_result_cycles,21
hje_shuffle_b0,bench_probe_to_result_cycles,14
hje_shuffle_b0,bench_probe_tuples_per_cycle,0.842
hje_shuffle_b0,bench_receive_tuples_per_cycle,1.882
hje_shuffle_b0,cell_area_um2,3620.59
hje_shuffle_b0,core_area_um2,6449.73
hje_shuffle_b0,die_area_um2,14441
hje_shuffle_b0,excepted_endpoints,0
hje_shuffle_b0,exceptions,2
hje_shuffle_b0,hold_slack_ns,0.006554
hje_shuffle_b0,period_ns,0.943
hje_shuffle_b0,power_mw,40.9304
hje_shuffle_b0,setup_slack_ns,0.051441
hje_shuffle_b0,synth_cells,17274
hje_shuffle_b0,timed_endpoints,21040
hje_shuffle_b0,wire_length_um,277569
hje_shuffle_c0,bench_cycles,18828
hje_shuffle_c0,bench_flush_cycles,203
hje_shuffle_c0,bench_host_tuples_per_cycle,1.908
hje_shuffle_c0,bench_link_to_result_cycles,21
hje_shuffle_c0,bench_probe_to_result_cycles,14
hje_shuffle_c0,bench_probe_tuples_per_cycle,0.842
hje_shuffle_c0,bench_receive_tuples_per_cycle,1.882
hje_shuffle_c0,cell_area_um2,3482.17
hje_shuffle_c0,core_area_um2,5912.25
hje_shuffle_c0,die_area_um2,13254
hje_shuffle_c0,excepted_endpoints,0
hje_shuffle_c0,exceptions,2
hje_shuffle_c0,hold_slack_ns,0.009986
hje_shuffle_c0,period_ns,0.943
hje_shuffle_c0,power_mw,40.8507
hje_shuffle_c0,setup_slack_ns,0.037572
hje_shuffle_c0,synth_cells,17274
hje_shuffle_c0,timed_endpoints,21040
hje_shuffle_c0,wire_length_um,266083
hje_slice,bench_cycles,18828
hje_slice,bench_flush_cycles,183
hje_slice,bench_host_tuples_per_cycle,1.918
hje_slice,bench_link_to_result_cycles,21
hje_slice,bench_probe_to_result_cycles,14
hje_slice,bench_probe_tuples_per_cycle,0.929
hje_slice,bench_receive_tuples_per_cycle,1.882
hje_slice,cell_area_um2,2894.6
hje_slice,core_area_um2,10497.6
hje_slice,die_area_um2,10902.6
hje_slice,excepted_endpoints,0
hje_slice,exceptions,2
hje_slice,hold_slack_ns,0.008743
hje_slice,period_ns,0.943
hje_slice,power_mw,22.3145
hje_slice,setup_slack_ns,0.040624
hje_slice,synth_cells,12012
hje_slice,timed_endpoints,18590
hje_slice,wire_length_um,122150
hje_slice_a1,bench_cycles,18828
hje_slice_a1,bench_flush_cycles,203
hje_slice_a1,bench_host_tuples_per_cycle,1.908
hje_slice_a1,bench_link_to_result_cycles,21
hje_slice_a1,bench_probe_to_result_cycles,14
hje_slice_a1,bench_probe_tuples_per_cycle,0.842
hje_slice_a1,bench_receive_tuples_per_cycle,1.882
hje_slice_a1,cell_area_um2,2894.6
hje_slice_a1,core_area_um2,10497.6
hje_slice_a1,die_area_um2,10902.6
hje_slice_a1,excepted_endpoints,0
hje_slice_a1,exceptions,2
hje_slice_a1,hold_slack_ns,0.008732
hje_slice_a1,period_ns,0.943
hje_slice_a1,power_mw,22.3102
hje_slice_a1,setup_slack_ns,0.040298
hje_slice_a1,synth_cells,12169
hje_slice_a1,timed_endpoints,18592
hje_slice_a1,wire_length_um,122386
hje_slice_b0,bench_cycles,18828
hje_slice_b0,bench_flush_cycles,203
hje_slice_b0,bench_host_tuples_per_cycle,1.908
hje_slice_b0,bench_link_to_result_cycles,21
hje_slice_b0,bench_probe_to_result_cycles,14
hje_slice_b0,bench_probe_tuples_per_cycle,0.842
hje_slice_b0,bench_receive_tuples_per_cycle,1.882
hje_slice_b0,cell_area_um2,2920.64
hje_slice_b0,core_area_um2,10497.6
hje_slice_b0,die_area_um2,10902.6
hje_slice_b0,excepted_endpoints,0
hje_slice_b0,exceptions,2
hje_slice_b0,hold_slack_ns,0.007754
hje_slice_b0,period_ns,0.943
hje_slice_b0,power_mw,14.7646
hje_slice_b0,setup_slack_ns,0.025154
hje_slice_b0,synth_cells,13077
hje_slice_b0,timed_endpoints,18600
hje_slice_b0,wire_length_um,126223
hje_slice_c0,bench_cycles,18828
hje_slice_c0,bench_flush_cycles,203
hje_slice_c0,bench_host_tuples_per_cycle,1.908
hje_slice_c0,bench_link_to_result_cycles,21
hje_slice_c0,bench_probe_to_result_cycles,14
hje_slice_c0,bench_probe_tuples_per_cycle,0.842
hje_slice_c0,bench_receive_tuples_per_cycle,1.882
hje_slice_c0,cell_area_um2,2722.26
hje_slice_c0,core_area_um2,8034.16
hje_slice_c0,die_area_um2,8386.88
hje_slice_c0,excepted_endpoints,0
hje_slice_c0,exceptions,2
hje_slice_c0,hold_slack_ns,0.009793
hje_slice_c0,period_ns,0.943
hje_slice_c0,power_mw,14.6799
hje_slice_c0,setup_slack_ns,0.021363
hje_slice_c0,synth_cells,13077
hje_slice_c0,timed_endpoints,18600
hje_slice_c0,wire_length_um,120001
hje_top,bench_cycles,18828
hje_top,bench_flush_cycles,183
hje_top,bench_host_tuples_per_cycle,1.918
hje_top,bench_link_to_result_cycles,21
hje_top,bench_probe_to_result_cycles,14
hje_top,bench_probe_tuples_per_cycle,0.929
hje_top,bench_receive_tuples_per_cycle,1.882
hje_top,cell_area_um2,3186.15
hje_top,core_area_um2,79109.9
hje_top,die_area_um2,80203.5
hje_top,excepted_endpoints,287
hje_top,exceptions,9
hje_top,hold_slack_ns,-0.309299
hje_top,max_delays_ns,0.943
hje_top,period_ns,0.943
hje_top,power_mw,228.55
hje_top,setup_slack_ns,0.064337
hje_top,synth_cells,7419
hje_top,timed_endpoints,18588
hje_top,wire_length_um,385706
hje_top_a1,bench_cycles,18828
hje_top_a1,bench_flush_cycles,203
hje_top_a1,bench_host_tuples_per_cycle,1.908
hje_top_a1,bench_link_to_result_cycles,21
hje_top_a1,bench_probe_to_result_cycles,14
hje_top_a1,bench_probe_tuples_per_cycle,0.842
hje_top_a1,bench_receive_tuples_per_cycle,1.882
hje_top_a1,cell_area_um2,3186.15
hje_top_a1,core_area_um2,79109.9
hje_top_a1,die_area_um2,80203.5
hje_top_a1,excepted_endpoints,287
hje_top_a1,exceptions,9
hje_top_a1,hold_slack_ns,-0.309299
hje_top_a1,max_delays_ns,0.943
hje_top_a1,period_ns,0.943
hje_top_a1,power_mw,228.527
hje_top_a1,setup_slack_ns,0.064337
hje_top_a1,synth_cells,7419
hje_top_a1,timed_endpoints,18588
hje_top_a1,wire_length_um,385706
hje_top_a2,bench_cycles,18828
hje_top_a2,bench_flush_cycles,203
hje_top_a2,bench_host_tuples_per_cycle,1.908
hje_top_a2,bench_link_to_result_cycles,21
hje_top_a2,bench_probe_to_result_cycles,14
hje_top_a2,bench_probe_tuples_per_cycle,0.842
hje_top_a2,bench_receive_tuples_per_cycle,1.882
hje_top_a2,cell_area_um2,3186.15
hje_top_a2,core_area_um2,79109.9
hje_top_a2,die_area_um2,80203.5
hje_top_a2,excepted_endpoints,209
hje_top_a2,exceptions,9
hje_top_a2,hold_slack_ns,0.002785
hje_top_a2,max_delays_ns,0.943
hje_top_a2,period_ns,0.943
hje_top_a2,power_mw,228.524
hje_top_a2,setup_slack_ns,0.064336
hje_top_a2,synth_cells,7419
hje_top_a2,timed_endpoints,18587
hje_top_a2,wire_length_um,386452
hje_top_b0,bench_cycles,18828
hje_top_b0,bench_flush_cycles,203
hje_top_b0,bench_host_tuples_per_cycle,1.908
hje_top_b0,bench_link_to_result_cycles,21
hje_top_b0,bench_probe_to_result_cycles,14
hje_top_b0,bench_probe_tuples_per_cycle,0.842
hje_top_b0,bench_receive_tuples_per_cycle,1.882
hje_top_b0,cell_area_um2,3066.68
hje_top_b0,core_area_um2,79109.9
hje_top_b0,die_area_um2,80203.5
hje_top_b0,excepted_endpoints,287
hje_top_b0,exceptions,9
hje_top_b0,hold_slack_ns,-0.366126
hje_top_b0,max_delays_ns,0.943
hje_top_b0,period_ns,0.943
hje_top_b0,power_mw,105.248
hje_top_b0,setup_slack_ns,0.049925
hje_top_b0,synth_cells,7415
hje_top_b0,timed_endpoints,18588
hje_top_b0,wire_length_um,351139
hje_top_b1,bench_cycles,18828
hje_top_b1,bench_flush_cycles,203
hje_top_b1,bench_host_tuples_per_cycle,1.908
hje_top_b1,bench_link_to_result_cycles,21
hje_top_b1,bench_probe_to_result_cycles,14
hje_top_b1,bench_probe_tuples_per_cycle,0.842
hje_top_b1,bench_receive_tuples_per_cycle,1.882
hje_top_b1,cell_area_um2,3066.68
hje_top_b1,core_area_um2,79109.9
hje_top_b1,die_area_um2,80203.5
hje_top_b1,excepted_endpoints,209
hje_top_b1,exceptions,9
hje_top_b1,hold_slack_ns,0.001447
hje_top_b1,max_delays_ns,0.943
hje_top_b1,period_ns,0.943
hje_top_b1,power_mw,105.248
hje_top_b1,setup_slack_ns,0.049925
hje_top_b1,synth_cells,7415
hje_top_b1,timed_endpoints,18587
hje_top_b1,wire_length_um,351992
hje_top_c0,bench_cycles,18828
hje_top_c0,bench_flush_cycles,203
hje_top_c0,bench_host_tuples_per_cycle,1.908
hje_top_c0,bench_link_to_result_cycles,21
hje_top_c0,bench_probe_to_result_cycles,14
hje_top_c0,bench_probe_tuples_per_cycle,0.842
hje_top_c0,bench_receive_tuples_per_cycle,1.882
hje_top_c0,cell_area_um2,2578.43
hje_top_c0,core_area_um2,62274.6
hje_top_c0,die_area_um2,63250.6
hje_top_c0,excepted_endpoints,215
hje_top_c0,exceptions,9
hje_top_c0,hold_slack_ns,0.008497
hje_top_c0,max_delays_ns,0.943
hje_top_c0,period_ns,0.943
hje_top_c0,power_mw,104.11
hje_top_c0,setup_slack_ns,0.005664
hje_top_c0,synth_cells,7419
hje_top_c0,timed_endpoints,18594
hje_top_c0,wire_length_um,324547
