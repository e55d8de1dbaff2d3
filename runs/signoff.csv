name,figure,value
nsss,bench_occurrence_cycles,22923
nsss,cell_area_um2,12566
nsss,core_area_um2,33795.9
nsss,die_area_um2,35851.4
nsss,excepted_endpoints,24
nsss,exceptions,16
nsss,hold_slack_ns,0.006846
nsss,max_delays_ns,12.7127
nsss,period_ns,0.90422
nsss,power_mw,111.301
nsss,setup_slack_ns,0.021997
nsss,synth_cells,87140
nsss,timed_endpoints,48630
nsss,wire_length_um,446851
nsss-eco,bench_occurrence_cycles,22923
nsss-eco,cell_area_um2,12566
nsss-eco,core_area_um2,33795.9
nsss-eco,die_area_um2,35851.4
nsss-eco,excepted_endpoints,24
nsss-eco,exceptions,16
nsss-eco,hold_slack_ns,0.006846
nsss-eco,max_delays_ns,12.6042
nsss-eco,period_ns,0.86805
nsss-eco,power_mw,115.039
nsss-eco,setup_slack_ns,0.006761
nsss-eco,synth_cells,87140
nsss-eco,timed_endpoints,48630
nsss-eco,wire_length_um,446851
nsss-r3,bench_occurrence_cycles,22923
nsss-r3,cell_area_um2,12566
nsss-r3,core_area_um2,33795.9
nsss-r3,die_area_um2,35851.4
nsss-r3,excepted_endpoints,24
nsss-r3,exceptions,16
nsss-r3,hold_slack_ns,0.006205
nsss-r3,max_delays_ns,12.6042
nsss-r3,period_ns,0.86805
nsss-r3,power_mw,115.041
nsss-r3,setup_slack_ns,0.006751
nsss-r3,synth_cells,87098
nsss-r3,timed_endpoints,48632
nsss-r3,wire_length_um,448295
