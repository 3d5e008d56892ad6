name,figure,value
reacq_lane,bench_align_cycles,2059
reacq_lane,bench_dwell_cycles,1024
reacq_lane,cell_area_um2,362735
reacq_lane,core_area_um2,982679
reacq_lane,die_area_um2,995438
reacq_lane,excepted_endpoints,274
reacq_lane,exceptions,13
reacq_lane,hold_slack_ns,0.077495
reacq_lane,max_delays_ns,31.35
reacq_lane,multicycles,3
reacq_lane,period_ns,8.695
reacq_lane,power_mw,19.7027
reacq_lane,setup_slack_ns,1.38153
reacq_lane,synth_cells,16545
reacq_lane,timed_endpoints,13696
reacq_lane,wire_length_um,824591
reacq_lane_eco,bench_align_cycles,2059
reacq_lane_eco,bench_dwell_cycles,1024
reacq_lane_eco,cell_area_um2,362735
reacq_lane_eco,core_area_um2,982679
reacq_lane_eco,die_area_um2,995438
reacq_lane_eco,excepted_endpoints,270
reacq_lane_eco,exceptions,13
reacq_lane_eco,hold_slack_ns,0.077495
reacq_lane_eco,max_delays_ns,31.35
reacq_lane_eco,multicycles,3
reacq_lane_eco,period_ns,8.695
reacq_lane_eco,power_mw,19.7028
reacq_lane_eco,setup_slack_ns,1.38153
reacq_lane_eco,synth_cells,16550
reacq_lane_eco,timed_endpoints,13694
reacq_lane_eco,wire_length_um,824602
reacq_lane_g140,bench_align_cycles,2491
reacq_lane_g140,bench_dwell_cycles,1024
reacq_lane_g140,cell_area_um2,371830
reacq_lane_g140,core_area_um2,982679
reacq_lane_g140,die_area_um2,995438
reacq_lane_g140,excepted_endpoints,270
reacq_lane_g140,exceptions,13
reacq_lane_g140,hold_slack_ns,0.075505
reacq_lane_g140,max_delays_ns,30.114
reacq_lane_g140,multicycles,3
reacq_lane_g140,period_ns,7.142
reacq_lane_g140,power_mw,23.4361
reacq_lane_g140,setup_slack_ns,0.824389
reacq_lane_g140,synth_cells,16489
reacq_lane_g140,timed_endpoints,13694
reacq_lane_g140,wire_length_um,869441
reacq_lane_spares,bench_align_cycles,2059
reacq_lane_spares,bench_dwell_cycles,1024
reacq_lane_spares,cell_area_um2,370301
reacq_lane_spares,core_area_um2,982679
reacq_lane_spares,die_area_um2,995438
reacq_lane_spares,excepted_endpoints,270
reacq_lane_spares,exceptions,13
reacq_lane_spares,hold_slack_ns,0.077524
reacq_lane_spares,max_delays_ns,31.35
reacq_lane_spares,multicycles,3
reacq_lane_spares,period_ns,8.695
reacq_lane_spares,power_mw,19.7134
reacq_lane_spares,setup_slack_ns,1.38105
reacq_lane_spares,synth_cells,16550
reacq_lane_spares,timed_endpoints,13694
reacq_lane_spares,wire_length_um,828094
reacq_top,bench_align_cycles,2059
reacq_top,bench_dwell_cycles,1024
reacq_top,cell_area_um2,358681
reacq_top,core_area_um2,5.00111e+06
reacq_top,die_area_um2,5.01088e+06
reacq_top,excepted_endpoints,2924
reacq_top,exceptions,20
reacq_top,hold_slack_ns,0.127967
reacq_top,max_delays_ns,96.632
reacq_top,period_ns,8.695
reacq_top,power_mw,90.4933
reacq_top,setup_slack_ns,1.74672
reacq_top,synth_cells,14629
reacq_top,timed_endpoints,16066
reacq_top,wire_length_um,1.51552e+06
reacq_top_eco,bench_align_cycles,2059
reacq_top_eco,bench_dwell_cycles,1024
reacq_top_eco,cell_area_um2,358787
reacq_top_eco,core_area_um2,5.00111e+06
reacq_top_eco,die_area_um2,5.01088e+06
reacq_top_eco,excepted_endpoints,2966
reacq_top_eco,exceptions,20
reacq_top_eco,hold_slack_ns,0.126523
reacq_top_eco,max_delays_ns,96.632
reacq_top_eco,period_ns,8.695
reacq_top_eco,power_mw,90.4946
reacq_top_eco,setup_slack_ns,1.74672
reacq_top_eco,synth_cells,14607
reacq_top_eco,timed_endpoints,16072
reacq_top_eco,wire_length_um,1.51784e+06
reacq_top_g140,bench_align_cycles,2507
reacq_top_g140,bench_dwell_cycles,1024
reacq_top_g140,cell_area_um2,372908
reacq_top_g140,core_area_um2,5.00111e+06
reacq_top_g140,die_area_um2,5.01088e+06
reacq_top_g140,excepted_endpoints,3002
reacq_top_g140,exceptions,20
reacq_top_g140,hold_slack_ns,0.069096
reacq_top_g140,max_delays_ns,91.973
reacq_top_g140,period_ns,7.142
reacq_top_g140,power_mw,108.668
reacq_top_g140,setup_slack_ns,1.06438
reacq_top_g140,synth_cells,14621
reacq_top_g140,timed_endpoints,16504
reacq_top_g140,wire_length_um,1.59563e+06
reacq_top_metal,bench_align_cycles,2059
reacq_top_metal,bench_dwell_cycles,1024
reacq_top_metal,cell_area_um2,368370
reacq_top_metal,core_area_um2,5.00111e+06
reacq_top_metal,die_area_um2,5.01088e+06
reacq_top_metal,excepted_endpoints,2968
reacq_top_metal,exceptions,20
reacq_top_metal,hold_slack_ns,0.116749
reacq_top_metal,max_delays_ns,96.632
reacq_top_metal,period_ns,8.695
reacq_top_metal,power_mw,90.5754
reacq_top_metal,setup_slack_ns,1.74667
reacq_top_metal,synth_cells,14561
reacq_top_metal,timed_endpoints,16076
reacq_top_metal,wire_length_um,1.52334e+06
reacq_top_repair,bench_align_cycles,2067
reacq_top_repair,bench_dwell_cycles,1024
reacq_top_repair,cell_area_um2,368049
reacq_top_repair,core_area_um2,5.00111e+06
reacq_top_repair,die_area_um2,5.01088e+06
reacq_top_repair,excepted_endpoints,2976
reacq_top_repair,exceptions,20
reacq_top_repair,hold_slack_ns,0.069198
reacq_top_repair,max_delays_ns,96.632
reacq_top_repair,period_ns,8.695
reacq_top_repair,power_mw,90.9624
reacq_top_repair,setup_slack_ns,1.53403
reacq_top_repair,synth_cells,14733
reacq_top_repair,timed_endpoints,16466
reacq_top_repair,wire_length_um,1.52976e+06
reacq_top_spares,bench_align_cycles,2059
reacq_top_spares,bench_dwell_cycles,1024
reacq_top_spares,cell_area_um2,368370
reacq_top_spares,core_area_um2,5.00111e+06
reacq_top_spares,die_area_um2,5.01088e+06
reacq_top_spares,excepted_endpoints,2966
reacq_top_spares,exceptions,20
reacq_top_spares,hold_slack_ns,0.126927
reacq_top_spares,max_delays_ns,96.632
reacq_top_spares,period_ns,8.695
reacq_top_spares,power_mw,90.5623
reacq_top_spares,setup_slack_ns,1.74667
reacq_top_spares,synth_cells,14607
reacq_top_spares,timed_endpoints,16072
reacq_top_spares,wire_length_um,1.52189e+06
