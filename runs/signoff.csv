name,figure,value
nbu,bench_row_cycles,4112
nbu,bench_turnaround_cycles,29
nbu,cell_area_um2,8540.75
nbu,core_area_um2,47794.4
nbu,die_area_um2,49754.4
nbu,excepted_endpoints,0
nbu,exceptions,3
nbu,hold_slack_ns,0.008209
nbu,period_ns,1
nbu,power_mw,148.265
nbu,setup_slack_ns,0.024372
nbu,synth_cells,47952
nbu,timed_endpoints,56341
nbu,wire_length_um,532970
nbu_b1,bench_row_cycles,4112
nbu_b1,bench_turnaround_cycles,29
nbu_b1,cell_area_um2,8540.75
nbu_b1,core_area_um2,47794.4
nbu_b1,die_area_um2,49754.4
nbu_b1,excepted_endpoints,0
nbu_b1,exceptions,3
nbu_b1,hold_slack_ns,0.008209
nbu_b1,period_ns,1
nbu_b1,power_mw,148.27
nbu_b1,setup_slack_ns,0.014643
nbu_b1,synth_cells,47963
nbu_b1,timed_endpoints,56343
nbu_b1,wire_length_um,533817
nbu_c0,bench_row_cycles,4112
nbu_c0,bench_turnaround_cycles,29
nbu_c0,cell_area_um2,8992.14
nbu_c0,core_area_um2,47794.4
nbu_c0,die_area_um2,49754.4
nbu_c0,excepted_endpoints,0
nbu_c0,exceptions,3
nbu_c0,hold_slack_ns,0.008057
nbu_c0,period_ns,0.83333
nbu_c0,power_mw,178.964
nbu_c0,setup_slack_ns,0.017555
nbu_c0,synth_cells,49700
nbu_c0,timed_endpoints,56916
nbu_c0,wire_length_um,558970
nbu_d0,bench_row_cycles,4112
nbu_d0,bench_turnaround_cycles,29
nbu_d0,cell_area_um2,8555.7
nbu_d0,core_area_um2,47794.4
nbu_d0,die_area_um2,49754.4
nbu_d0,excepted_endpoints,0
nbu_d0,exceptions,3
nbu_d0,hold_slack_ns,0.00895
nbu_d0,period_ns,1
nbu_d0,power_mw,102.507
nbu_d0,setup_slack_ns,0.027349
nbu_d0,synth_cells,48077
nbu_d0,timed_endpoints,56440
nbu_d0,wire_length_um,550509
nbu_e0,bench_row_cycles,4112
nbu_e0,bench_turnaround_cycles,29
nbu_e0,cell_area_um2,8616.11
nbu_e0,core_area_um2,37968.8
nbu_e0,die_area_um2,39780.7
nbu_e0,excepted_endpoints,0
nbu_e0,exceptions,3
nbu_e0,hold_slack_ns,0.00741
nbu_e0,period_ns,1
nbu_e0,power_mw,102.868
nbu_e0,setup_slack_ns,0.02272
nbu_e0,synth_cells,48077
nbu_e0,timed_endpoints,56488
nbu_e0,wire_length_um,536684
nbu_f0,bench_row_cycles,4112
nbu_f0,bench_turnaround_cycles,29
nbu_f0,cell_area_um2,8216.14
nbu_f0,core_area_um2,37968.8
nbu_f0,die_area_um2,39780.7
nbu_f0,excepted_endpoints,0
nbu_f0,exceptions,3
nbu_f0,hold_slack_ns,0.005403
nbu_f0,period_ns,1
nbu_f0,power_mw,100.859
nbu_f0,setup_slack_ns,0.025177
nbu_f0,synth_cells,46696
nbu_f0,timed_endpoints,50828
nbu_f0,wire_length_um,516658
