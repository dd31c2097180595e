name,figure,value
bdp_chip,bench_detect_cycles,6206
bdp_chip,bench_lanes,2
bdp_chip,bench_virus_end_ns,825207
bdp_chip,bench_virus_start_ns,771240
bdp_chip,cell_area_um2,881044
bdp_chip,core_area_um2,5.11366e+06
bdp_chip,detect_cycles_at_4_lanes,3103
bdp_chip,die_area_um2,8.89232e+06
bdp_chip,excepted_endpoints,2970
bdp_chip,exceptions,32
bdp_chip,hold_slack_ns,0.065159
bdp_chip,max_delays_ns,86.085
bdp_chip,multicycles,1
bdp_chip,period_ns,8.695
bdp_chip,power_mw,122.338
bdp_chip,setup_slack_ns,0.552655
bdp_chip,synth_cells,37232
bdp_chip,timed_endpoints,88286
bdp_chip,wire_length_um,4.53397e+06
bdp_chip-eco,bench_detect_cycles,6206
bdp_chip-eco,bench_lanes,2
bdp_chip-eco,bench_virus_end_ns,825207
bdp_chip-eco,bench_virus_start_ns,771240
bdp_chip-eco,cell_area_um2,885919
bdp_chip-eco,core_area_um2,5.11366e+06
bdp_chip-eco,detect_cycles_at_4_lanes,3103
bdp_chip-eco,die_area_um2,8.89232e+06
bdp_chip-eco,excepted_endpoints,2970
bdp_chip-eco,exceptions,32
bdp_chip-eco,hold_slack_ns,0.063566
bdp_chip-eco,max_delays_ns,86.085
bdp_chip-eco,multicycles,1
bdp_chip-eco,period_ns,8.695
bdp_chip-eco,power_mw,122.642
bdp_chip-eco,setup_slack_ns,0.562805
bdp_chip-eco,synth_cells,37342
bdp_chip-eco,timed_endpoints,91579
bdp_chip-eco,wire_length_um,4.80893e+06
bdp_chip-r12,bench_detect_cycles,6206
bdp_chip-r12,bench_lanes,2
bdp_chip-r12,bench_virus_end_ns,825207
bdp_chip-r12,bench_virus_start_ns,771240
bdp_chip-r12,cell_area_um2,862598
bdp_chip-r12,core_area_um2,5.11366e+06
bdp_chip-r12,detect_cycles_at_4_lanes,3103
bdp_chip-r12,die_area_um2,8.89232e+06
bdp_chip-r12,excepted_endpoints,2972
bdp_chip-r12,exceptions,32
bdp_chip-r12,hold_slack_ns,0.060297
bdp_chip-r12,max_delays_ns,86.085
bdp_chip-r12,multicycles,1
bdp_chip-r12,period_ns,8.695
bdp_chip-r12,power_mw,120.688
bdp_chip-r12,setup_slack_ns,0.521036
bdp_chip-r12,synth_cells,37342
bdp_chip-r12,timed_endpoints,91580
bdp_chip-r12,wire_length_um,4.28541e+06
bdp_chip-r13,bench_detect_cycles,6206
bdp_chip-r13,bench_lanes,2
bdp_chip-r13,bench_virus_end_ns,825207
bdp_chip-r13,bench_virus_start_ns,771240
bdp_chip-r13,cell_area_um2,857106
bdp_chip-r13,core_area_um2,5.11366e+06
bdp_chip-r13,detect_cycles_at_4_lanes,3103
bdp_chip-r13,die_area_um2,8.89232e+06
bdp_chip-r13,excepted_endpoints,2972
bdp_chip-r13,exceptions,32
bdp_chip-r13,hold_slack_ns,0.062065
bdp_chip-r13,max_delays_ns,86.085
bdp_chip-r13,multicycles,1
bdp_chip-r13,period_ns,8.695
bdp_chip-r13,power_mw,120.078
bdp_chip-r13,setup_slack_ns,0.807588
bdp_chip-r13,synth_cells,37401
bdp_chip-r13,timed_endpoints,91580
bdp_chip-r13,wire_length_um,4.24846e+06
bdp_chip-r14,bench_detect_cycles,6206
bdp_chip-r14,bench_lanes,2
bdp_chip-r14,bench_virus_end_ns,825207
bdp_chip-r14,bench_virus_start_ns,771240
bdp_chip-r14,cell_area_um2,878663
bdp_chip-r14,core_area_um2,5.11366e+06
bdp_chip-r14,detect_cycles_at_4_lanes,3103
bdp_chip-r14,die_area_um2,8.89232e+06
bdp_chip-r14,excepted_endpoints,2972
bdp_chip-r14,exceptions,32
bdp_chip-r14,hold_slack_ns,0.06258
bdp_chip-r14,max_delays_ns,86.085
bdp_chip-r14,multicycles,1
bdp_chip-r14,period_ns,8.695
bdp_chip-r14,power_mw,120.084
bdp_chip-r14,setup_slack_ns,0.806323
bdp_chip-r14,synth_cells,37401
bdp_chip-r14,timed_endpoints,91580
bdp_chip-r14,wire_length_um,4.26159e+06
bdp_chip-r141,bench_detect_cycles,6206
bdp_chip-r141,bench_lanes,2
bdp_chip-r141,bench_virus_end_ns,825207
bdp_chip-r141,bench_virus_start_ns,771240
bdp_chip-r141,cell_area_um2,878663
bdp_chip-r141,core_area_um2,5.11366e+06
bdp_chip-r141,detect_cycles_at_4_lanes,3103
bdp_chip-r141,die_area_um2,8.89232e+06
bdp_chip-r141,excepted_endpoints,2972
bdp_chip-r141,exceptions,32
bdp_chip-r141,hold_slack_ns,0.061944
bdp_chip-r141,max_delays_ns,86.085
bdp_chip-r141,multicycles,1
bdp_chip-r141,period_ns,8.695
bdp_chip-r141,power_mw,120.084
bdp_chip-r141,setup_slack_ns,0.803692
bdp_chip-r141,synth_cells,37489
bdp_chip-r141,timed_endpoints,91544
bdp_chip-r141,wire_length_um,4.26351e+06
bdp_chip-r142,bench_detect_cycles,6206
bdp_chip-r142,bench_lanes,2
bdp_chip-r142,bench_virus_end_ns,825207
bdp_chip-r142,bench_virus_start_ns,771240
bdp_chip-r142,cell_area_um2,878663
bdp_chip-r142,core_area_um2,5.11366e+06
bdp_chip-r142,detect_cycles_at_4_lanes,3103
bdp_chip-r142,die_area_um2,8.89232e+06
bdp_chip-r142,excepted_endpoints,2972
bdp_chip-r142,exceptions,32
bdp_chip-r142,hold_slack_ns,0.061944
bdp_chip-r142,max_delays_ns,86.085
bdp_chip-r142,multicycles,1
bdp_chip-r142,period_ns,8.695
bdp_chip-r142,power_mw,120.084
bdp_chip-r142,setup_slack_ns,0.803692
bdp_chip-r142,synth_cells,37489
bdp_chip-r142,timed_endpoints,91544
bdp_chip-r142,wire_length_um,4.26351e+06
bdp_chip-r143,bench_detect_cycles,6206
bdp_chip-r143,bench_lanes,2
bdp_chip-r143,bench_virus_end_ns,825207
bdp_chip-r143,bench_virus_start_ns,771240
bdp_chip-r143,cell_area_um2,878663
bdp_chip-r143,core_area_um2,5.11366e+06
bdp_chip-r143,detect_cycles_at_4_lanes,3103
bdp_chip-r143,die_area_um2,8.89232e+06
bdp_chip-r143,excepted_endpoints,2972
bdp_chip-r143,exceptions,32
bdp_chip-r143,hold_slack_ns,0.060255
bdp_chip-r143,max_delays_ns,86.085
bdp_chip-r143,multicycles,1
bdp_chip-r143,period_ns,8.695
bdp_chip-r143,power_mw,120.086
bdp_chip-r143,setup_slack_ns,0.798638
bdp_chip-r143,synth_cells,37336
bdp_chip-r143,timed_endpoints,91544
bdp_chip-r143,wire_length_um,4.26668e+06
bdp_chip_125-r13,bench_detect_cycles,6206
bdp_chip_125-r13,bench_lanes,2
bdp_chip_125-r13,bench_virus_end_ns,820880
bdp_chip_125-r13,bench_virus_start_ns,771232
bdp_chip_125-r13,cell_area_um2,857106
bdp_chip_125-r13,core_area_um2,5.11366e+06
bdp_chip_125-r13,detect_cycles_at_4_lanes,3103
bdp_chip_125-r13,die_area_um2,8.89232e+06
bdp_chip_125-r13,excepted_endpoints,2972
bdp_chip_125-r13,exceptions,32
bdp_chip_125-r13,hold_slack_ns,0.062065
bdp_chip_125-r13,max_delays_ns,84
bdp_chip_125-r13,multicycles,1
bdp_chip_125-r13,period_ns,8
bdp_chip_125-r13,power_mw,130.174
bdp_chip_125-r13,setup_slack_ns,0.107589
bdp_chip_125-r13,synth_cells,37401
bdp_chip_125-r13,timed_endpoints,91580
bdp_chip_125-r13,wire_length_um,4.24846e+06
bdp_chip_125-r14,bench_detect_cycles,6206
bdp_chip_125-r14,bench_lanes,2
bdp_chip_125-r14,bench_virus_end_ns,820880
bdp_chip_125-r14,bench_virus_start_ns,771232
bdp_chip_125-r14,cell_area_um2,878663
bdp_chip_125-r14,core_area_um2,5.11366e+06
bdp_chip_125-r14,detect_cycles_at_4_lanes,3103
bdp_chip_125-r14,die_area_um2,8.89232e+06
bdp_chip_125-r14,excepted_endpoints,2972
bdp_chip_125-r14,exceptions,32
bdp_chip_125-r14,hold_slack_ns,0.06258
bdp_chip_125-r14,max_delays_ns,84
bdp_chip_125-r14,multicycles,1
bdp_chip_125-r14,period_ns,8
bdp_chip_125-r14,power_mw,130.181
bdp_chip_125-r14,setup_slack_ns,0.106324
bdp_chip_125-r14,synth_cells,37401
bdp_chip_125-r14,timed_endpoints,91580
bdp_chip_125-r14,wire_length_um,4.26159e+06
bdp_chip_125-r141,bench_detect_cycles,6206
bdp_chip_125-r141,bench_lanes,2
bdp_chip_125-r141,bench_virus_end_ns,820880
bdp_chip_125-r141,bench_virus_start_ns,771232
bdp_chip_125-r141,cell_area_um2,878663
bdp_chip_125-r141,core_area_um2,5.11366e+06
bdp_chip_125-r141,detect_cycles_at_4_lanes,3103
bdp_chip_125-r141,die_area_um2,8.89232e+06
bdp_chip_125-r141,excepted_endpoints,2972
bdp_chip_125-r141,exceptions,32
bdp_chip_125-r141,hold_slack_ns,0.061944
bdp_chip_125-r141,max_delays_ns,84
bdp_chip_125-r141,multicycles,1
bdp_chip_125-r141,period_ns,8
bdp_chip_125-r141,power_mw,130.181
bdp_chip_125-r141,setup_slack_ns,0.103693
bdp_chip_125-r141,synth_cells,37489
bdp_chip_125-r141,timed_endpoints,91544
bdp_chip_125-r141,wire_length_um,4.26351e+06
bdp_chip_125-r142,bench_detect_cycles,6206
bdp_chip_125-r142,bench_lanes,2
bdp_chip_125-r142,bench_virus_end_ns,820880
bdp_chip_125-r142,bench_virus_start_ns,771232
bdp_chip_125-r142,cell_area_um2,878663
bdp_chip_125-r142,core_area_um2,5.11366e+06
bdp_chip_125-r142,detect_cycles_at_4_lanes,3103
bdp_chip_125-r142,die_area_um2,8.89232e+06
bdp_chip_125-r142,excepted_endpoints,2972
bdp_chip_125-r142,exceptions,32
bdp_chip_125-r142,hold_slack_ns,0.061944
bdp_chip_125-r142,max_delays_ns,84
bdp_chip_125-r142,multicycles,1
bdp_chip_125-r142,period_ns,8
bdp_chip_125-r142,power_mw,130.181
bdp_chip_125-r142,setup_slack_ns,0.103693
bdp_chip_125-r142,synth_cells,37489
bdp_chip_125-r142,timed_endpoints,91544
bdp_chip_125-r142,wire_length_um,4.26351e+06
bdp_chip_125-r143,bench_detect_cycles,6206
bdp_chip_125-r143,bench_lanes,2
bdp_chip_125-r143,bench_virus_end_ns,820880
bdp_chip_125-r143,bench_virus_start_ns,771232
bdp_chip_125-r143,cell_area_um2,878663
bdp_chip_125-r143,core_area_um2,5.11366e+06
bdp_chip_125-r143,detect_cycles_at_4_lanes,3103
bdp_chip_125-r143,die_area_um2,8.89232e+06
bdp_chip_125-r143,excepted_endpoints,2972
bdp_chip_125-r143,exceptions,32
bdp_chip_125-r143,hold_slack_ns,0.060255
bdp_chip_125-r143,max_delays_ns,84
bdp_chip_125-r143,multicycles,1
bdp_chip_125-r143,period_ns,8
bdp_chip_125-r143,power_mw,130.184
bdp_chip_125-r143,setup_slack_ns,0.098639
bdp_chip_125-r143,synth_cells,37336
bdp_chip_125-r143,timed_endpoints,91544
bdp_chip_125-r143,wire_length_um,4.26668e+06
