name,figure,value
nsss,bench_occurrence_cycles,22923
nsss,cell_area_um2,12450.8
nsss,core_area_um2,33795.9
nsss,die_area_um2,35851.4
nsss,excepted_endpoints,24
nsss,exceptions,16
nsss,hold_slack_ns,0.005002
nsss,max_delays_ns,12.7127
nsss,period_ns,0.90422
nsss,power_mw,111.14
nsss,setup_slack_ns,0.017156
nsss,synth_cells,87140
nsss,timed_endpoints,48500
nsss,wire_length_um,444889
nsss-eco,bench_occurrence_cycles,22923
nsss-eco,cell_area_um2,12450.8
nsss-eco,core_area_um2,33795.9
nsss-eco,die_area_um2,35851.4
nsss-eco,excepted_endpoints,24
nsss-eco,exceptions,16
nsss-eco,hold_slack_ns,0.005002
nsss-eco,max_delays_ns,12.6042
nsss-eco,period_ns,0.86805
nsss-eco,power_mw,114.872
nsss-eco,setup_slack_ns,0.00033
nsss-eco,synth_cells,87140
nsss-eco,timed_endpoints,48500
nsss-eco,wire_length_um,444889
