name,figure,value
lfc_partition,bench_column_cycles,32
lfc_partition,bench_heavy_column_cycles,32
lfc_partition,bench_shift_power_end_ns,210073
lfc_partition,bench_shift_power_start_ns,200132
lfc_partition,bench_throttled_column_cycles,49.371
lfc_partition,cell_area_um2,822446
lfc_partition,core_area_um2,2.56597e+06
lfc_partition,die_area_um2,2.62603e+06
lfc_partition,excepted_endpoints,112
lfc_partition,exceptions,19
lfc_partition,hold_slack_ns,0.07429
lfc_partition,max_delays_ns,59.708
lfc_partition,period_ns,9.708
lfc_partition,power_mw,57.0605
lfc_partition,setup_slack_ns,0.117442
lfc_partition,synth_cells,50091
lfc_partition,timed_endpoints,68628
lfc_partition,wire_length_um,3.08537e+06
lfc_top,bench_column_cycles,32
lfc_top,bench_heavy_column_cycles,32
lfc_top,bench_shift_power_end_ns,210073
lfc_top,bench_shift_power_start_ns,200132
lfc_top,bench_throttled_column_cycles,49.371
lfc_top,cell_area_um2,346182
lfc_top,core_area_um2,1.31457e+07
lfc_top,die_area_um2,1.32508e+07
lfc_top,excepted_endpoints,9636
lfc_top,exceptions,37
lfc_top,hold_slack_ns,0.055022
lfc_top,max_delays_ns,98.54
lfc_top,period_ns,9.708
lfc_top,power_mw,252.544
lfc_top,setup_slack_ns,0.262504
lfc_top,synth_cells,11012
lfc_top,timed_endpoints,27783
lfc_top,wire_length_um,2.77128e+06
