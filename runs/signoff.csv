name,figure,value
nsss,bench_occurrence_cycles,22923
nsss,cell_area_um2,12649.2
nsss,cell_energy_pj,38.1985
nsss,core_area_um2,33795.9
nsss,die_area_um2,35851.4
nsss,excepted_endpoints,24
nsss,exceptions,16
nsss,hold_slack_ns,0.000424
nsss,max_delays_ns,12.7127
nsss,period_ns,0.90422
nsss,power_mw,76.3337
nsss,setup_slack_ns,0.011237
nsss,synth_cells,89306
nsss,timed_endpoints,48664
nsss,wire_length_um,436249
nsss-eco,bench_occurrence_cycles,22923
nsss-eco,cell_area_um2,12649.2
nsss-eco,cell_energy_pj,38.1839
nsss-eco,core_area_um2,33795.9
nsss-eco,die_area_um2,35851.4
nsss-eco,excepted_endpoints,24
nsss-eco,exceptions,16
nsss-eco,hold_slack_ns,0.000653
nsss-eco,max_delays_ns,12.6042
nsss-eco,period_ns,0.86805
nsss-eco,power_mw,78.6222
nsss-eco,setup_slack_ns,0.00861
nsss-eco,synth_cells,89306
nsss-eco,timed_endpoints,48664
nsss-eco,wire_length_um,436250
nsss-r3,bench_occurrence_cycles,22923
nsss-r3,cell_area_um2,12649.2
nsss-r3,cell_energy_pj,38.1846
nsss-r3,core_area_um2,33795.9
nsss-r3,die_area_um2,35851.4
nsss-r3,excepted_endpoints,24
nsss-r3,exceptions,16
nsss-r3,hold_slack_ns,0.000738
nsss-r3,max_delays_ns,12.6042
nsss-r3,period_ns,0.86805
nsss-r3,power_mw,78.623
nsss-r3,setup_slack_ns,0.00861
nsss-r3,synth_cells,89397
nsss-r3,timed_endpoints,48666
nsss-r3,wire_length_um,437622
