name,figure,value
baldachin,bench_echoes_per_kcycle,1000
baldachin,bench_mix_from_ns,8676
baldachin,bench_mix_to_ns,56716
baldachin,cell_area_um2,1.90032e+06
baldachin,core_area_um2,4.96151e+06
baldachin,die_area_um2,5.05969e+06
baldachin,excepted_endpoints,21032
baldachin,exceptions,8
baldachin,hold_slack_ns,0.050136
baldachin,max_delays_ns,7
baldachin,period_ns,7.692
baldachin,power_mw,129.414
baldachin,setup_slack_ns,0.036625
baldachin,synth_cells,98482
baldachin,timed_endpoints,140802
baldachin,wire_length_um,6.61144e+06
