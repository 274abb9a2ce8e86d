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
