name,figure,value
baldachin,bench_echoes_per_kcycle,1000
baldachin,bench_mix_from_ns,8676
baldachin,bench_mix_to_ns,56716
baldachin,cell_area_um2,1.8658e+06
baldachin,core_area_um2,4.96151e+06
baldachin,die_area_um2,5.05969e+06
baldachin,excepted_endpoints,21032
baldachin,exceptions,8
baldachin,hold_slack_ns,0.048212
baldachin,max_delays_ns,7
baldachin,period_ns,7.692
baldachin,power_mw,110.284
baldachin,setup_slack_ns,-0.007408
baldachin,synth_cells,87288
baldachin,timed_endpoints,141142
baldachin,wire_length_um,6.41224e+06
baldachin_eco1,bench_echoes_per_kcycle,1000
baldachin_eco1,bench_mix_from_ns,8676
baldachin_eco1,bench_mix_to_ns,56716
baldachin_eco1,cell_area_um2,1.90034e+06
baldachin_eco1,core_area_um2,4.96151e+06
baldachin_eco1,die_area_um2,5.05969e+06
baldachin_eco1,excepted_endpoints,21032
baldachin_eco1,exceptions,8
baldachin_eco1,hold_slack_ns,0.050136
baldachin_eco1,max_delays_ns,7
baldachin_eco1,period_ns,7.692
baldachin_eco1,power_mw,129.414
baldachin_eco1,setup_slack_ns,0.036625
baldachin_eco1,synth_cells,98277
baldachin_eco1,timed_endpoints,140806
baldachin_eco1,wire_length_um,6.61155e+06
baldachin_eco2,bench_echoes_per_kcycle,1000
baldachin_eco2,bench_mix_from_ns,8676
baldachin_eco2,bench_mix_to_ns,56716
baldachin_eco2,cell_area_um2,1.90252e+06
baldachin_eco2,core_area_um2,4.96151e+06
baldachin_eco2,die_area_um2,5.05969e+06
baldachin_eco2,excepted_endpoints,21032
baldachin_eco2,exceptions,8
baldachin_eco2,hold_slack_ns,0.051847
baldachin_eco2,max_delays_ns,7
baldachin_eco2,period_ns,7.692
baldachin_eco2,power_mw,131.23
baldachin_eco2,setup_slack_ns,0.045481
baldachin_eco2,synth_cells,98277
baldachin_eco2,timed_endpoints,140806
baldachin_eco2,wire_length_um,6.61361e+06
