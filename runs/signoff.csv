name,figure,value
hzc_part,bench_part_tests_per_kcycle,998
hzc_part,bench_part_tests_per_kcycle_updates,710
hzc_part,cell_area_um2,4807.1
hzc_part,core_area_um2,23841.2
hzc_part,die_area_um2,24526.6
hzc_part,excepted_endpoints,0
hzc_part,exceptions,1
hzc_part,hold_slack_ns,0.003401
hzc_part,period_ns,0.937
hzc_part,power_mw,41.9559
hzc_part,setup_slack_ns,0.001597
hzc_part,synth_cells,32578
hzc_part,timed_endpoints,25454
hzc_part,wire_length_um,306352
hzc_part_eco1,bench_part_tests_per_kcycle,998
hzc_part_eco1,bench_part_tests_per_kcycle_updates,710
hzc_part_eco1,cell_area_um2,4809.66
hzc_part_eco1,core_area_um2,23841.2
hzc_part_eco1,die_area_um2,24526.6
hzc_part_eco1,excepted_endpoints,0
hzc_part_eco1,exceptions,1
hzc_part_eco1,hold_slack_ns,0.000598
hzc_part_eco1,period_ns,0.937
hzc_part_eco1,power_mw,41.9596
hzc_part_eco1,setup_slack_ns,0.003929
hzc_part_eco1,synth_cells,32872
hzc_part_eco1,timed_endpoints,25454
hzc_part_eco1,wire_length_um,306432
