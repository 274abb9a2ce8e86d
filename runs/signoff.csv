name,figure,value
nbu,bench_row_cycles,4112
nbu,bench_turnaround_cycles,29
nbu,cell_area_um2,8768.85
nbu,core_area_um2,47794.4
nbu,die_area_um2,49754.4
nbu,excepted_endpoints,0
nbu,exceptions,3
nbu,hold_slack_ns,0.014561
nbu,period_ns,1
nbu,power_mw,148.721
nbu,setup_slack_ns,0.038695
nbu,synth_cells,48710
nbu,timed_endpoints,56462
nbu,wire_length_um,537599
nbu_b1,bench_row_cycles,4112
nbu_b1,bench_turnaround_cycles,29
nbu_b1,cell_area_um2,8768.85
nbu_b1,core_area_um2,47794.4
nbu_b1,die_area_um2,49754.4
nbu_b1,excepted_endpoints,0
nbu_b1,exceptions,3
nbu_b1,hold_slack_ns,0.015138
nbu_b1,period_ns,1
nbu_b1,power_mw,148.727
nbu_b1,setup_slack_ns,0.038696
nbu_b1,synth_cells,48287
nbu_b1,timed_endpoints,56464
nbu_b1,wire_length_um,538328
nbu_c0,bench_row_cycles,4112
nbu_c0,bench_turnaround_cycles,29
nbu_c0,cell_area_um2,8987.84
nbu_c0,core_area_um2,47794.4
nbu_c0,die_area_um2,49754.4
nbu_c0,excepted_endpoints,0
nbu_c0,exceptions,3
nbu_c0,hold_slack_ns,0.004493
nbu_c0,period_ns,0.83333
nbu_c0,power_mw,178.706
nbu_c0,setup_slack_ns,0.016545
nbu_c0,synth_cells,50309
nbu_c0,timed_endpoints,57037
nbu_c0,wire_length_um,557118
nbu_d0,bench_row_cycles,4112
nbu_d0,bench_turnaround_cycles,29
nbu_d0,cell_area_um2,8713.2
nbu_d0,core_area_um2,47794.4
nbu_d0,die_area_um2,49754.4
nbu_d0,excepted_endpoints,0
nbu_d0,exceptions,3
nbu_d0,hold_slack_ns,0.011139
nbu_d0,period_ns,1
nbu_d0,power_mw,102.508
nbu_d0,setup_slack_ns,0.020299
nbu_d0,synth_cells,48082
nbu_d0,timed_endpoints,56561
nbu_d0,wire_length_um,540953
nbu_e0,bench_row_cycles,4112
nbu_e0,bench_turnaround_cycles,29
nbu_e0,cell_area_um2,9322.51
nbu_e0,core_area_um2,37968.8
nbu_e0,die_area_um2,39780.7
nbu_e0,excepted_endpoints,0
nbu_e0,exceptions,3
nbu_e0,hold_slack_ns,0.01175
nbu_e0,period_ns,1
nbu_e0,power_mw,103.189
nbu_e0,setup_slack_ns,0.03254
nbu_e0,synth_cells,48082
nbu_e0,timed_endpoints,56609
nbu_e0,wire_length_um,554040
nbu_f0,bench_row_cycles,4112
nbu_f0,bench_turnaround_cycles,29
nbu_f0,cell_area_um2,8202.81
nbu_f0,core_area_um2,37968.8
nbu_f0,die_area_um2,39780.7
nbu_f0,excepted_endpoints,0
nbu_f0,exceptions,3
nbu_f0,hold_slack_ns,0.008841
nbu_f0,period_ns,1
nbu_f0,power_mw,100.88
nbu_f0,setup_slack_ns,0.016504
nbu_f0,synth_cells,47006
nbu_f0,timed_endpoints,50949
nbu_f0,wire_length_um,496381
