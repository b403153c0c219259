name,figure,value
hzc_part,bench_part_tests_per_kcycle,998
hzc_part,bench_part_tests_per_kcycle_updates,710
hzc_part,cell_area_um2,4679.09
hzc_part,core_area_um2,22268.2
hzc_part,die_area_um2,22930.8
hzc_part,excepted_endpoints,0
hzc_part,exceptions,2
hzc_part,hold_slack_ns,-0.014328
hzc_part,period_ns,0.937
hzc_part,power_mw,41.0639
hzc_part,setup_slack_ns,-0.011925
hzc_part,synth_cells,32709
hzc_part,timed_endpoints,19599
hzc_part,wire_length_um,300105
