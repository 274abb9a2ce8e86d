name,figure,value
nbu,bench_row_cycles,4112
nbu,bench_turnaround_cycles,29
nbu,cell_area_um2,8828.64
nbu,core_area_um2,47794.4
nbu,die_area_um2,49754.4
nbu,excepted_endpoints,0
nbu,exceptions,3
nbu,hold_slack_ns,0.008476
nbu,period_ns,1
nbu,power_mw,149.091
nbu,setup_slack_ns,0.052467
nbu,synth_cells,48532
nbu,timed_endpoints,56462
nbu,wire_length_um,537997
nbu_b1,bench_row_cycles,4112
nbu_b1,bench_turnaround_cycles,29
nbu_b1,cell_area_um2,8828.64
nbu_b1,core_area_um2,47794.4
nbu_b1,die_area_um2,49754.4
nbu_b1,excepted_endpoints,0
nbu_b1,exceptions,3
nbu_b1,hold_slack_ns,0.008964
nbu_b1,period_ns,1
nbu_b1,power_mw,149.097
nbu_b1,setup_slack_ns,0.052467
nbu_b1,synth_cells,49023
nbu_b1,timed_endpoints,56464
nbu_b1,wire_length_um,538719
nbu_c0,bench_row_cycles,4112
nbu_c0,bench_turnaround_cycles,29
nbu_c0,cell_area_um2,8784.22
nbu_c0,core_area_um2,47794.4
nbu_c0,die_area_um2,49754.4
nbu_c0,excepted_endpoints,0
nbu_c0,exceptions,3
nbu_c0,hold_slack_ns,0.008136
nbu_c0,period_ns,0.83333
nbu_c0,power_mw,178.595
nbu_c0,setup_slack_ns,0.00448
nbu_c0,synth_cells,49644
nbu_c0,timed_endpoints,57037
nbu_c0,wire_length_um,549852
nbu_d0,bench_row_cycles,4112
nbu_d0,bench_turnaround_cycles,29
nbu_d0,cell_area_um2,8760.6
nbu_d0,core_area_um2,47794.4
nbu_d0,die_area_um2,49754.4
nbu_d0,excepted_endpoints,0
nbu_d0,exceptions,3
nbu_d0,hold_slack_ns,0.01438
nbu_d0,period_ns,1
nbu_d0,power_mw,102.867
nbu_d0,setup_slack_ns,0.029423
nbu_d0,synth_cells,48410
nbu_d0,timed_endpoints,56561
nbu_d0,wire_length_um,543613
nbu_e0,bench_row_cycles,4112
nbu_e0,bench_turnaround_cycles,29
nbu_e0,cell_area_um2,8837.78
nbu_e0,core_area_um2,37968.8
nbu_e0,die_area_um2,39780.7
nbu_e0,excepted_endpoints,0
nbu_e0,exceptions,3
nbu_e0,hold_slack_ns,0.008045
nbu_e0,period_ns,1
nbu_e0,power_mw,103.196
nbu_e0,setup_slack_ns,0.033131
nbu_e0,synth_cells,48410
nbu_e0,timed_endpoints,56609
nbu_e0,wire_length_um,551726
nbu_f0,bench_row_cycles,4112
nbu_f0,bench_turnaround_cycles,29
nbu_f0,cell_area_um2,8223.81
nbu_f0,core_area_um2,37968.8
nbu_f0,die_area_um2,39780.7
nbu_f0,excepted_endpoints,0
nbu_f0,exceptions,3
nbu_f0,hold_slack_ns,0.007498
nbu_f0,period_ns,1
nbu_f0,power_mw,100.981
nbu_f0,setup_slack_ns,0.032705
nbu_f0,synth_cells,47012
nbu_f0,timed_endpoints,50949
nbu_f0,wire_length_um,505778
