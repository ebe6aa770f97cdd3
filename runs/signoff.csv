name,figure,value
bowsprit,bench_grid_cycles,90563
bowsprit,bench_idle_end_ns,469532
bowsprit,bench_idle_start_ns,169532
bowsprit,bench_track_end_ns,4.0372e+06
bowsprit,bench_track_start_ns,2.13756e+06
bowsprit,bench_window_end_ns,2.43926e+07
bowsprit,bench_window_start_ns,2.36051e+07
bowsprit,cell_area_um2,1.40044e+06
bowsprit,core_area_um2,5.28191e+06
bowsprit,die_area_um2,9.51402e+06
bowsprit,excepted_endpoints,22662
bowsprit,exceptions,64
bowsprit,hold_slack_ns,0.012186
bowsprit,max_delays_ns,36.795
bowsprit,period_ns,8.695
bowsprit,power_mw,53.6079
bowsprit,setup_slack_ns,0.314365
bowsprit,synth_cells,56597
bowsprit,timed_endpoints,110947
bowsprit,wire_length_um,5.02099e+06
bowsprit-eco,bench_grid_cycles,90563
bowsprit-eco,bench_idle_end_ns,469532
bowsprit-eco,bench_idle_start_ns,169532
bowsprit-eco,bench_track_end_ns,4.0372e+06
bowsprit-eco,bench_track_start_ns,2.13756e+06
bowsprit-eco,bench_window_end_ns,2.43926e+07
bowsprit-eco,bench_window_start_ns,2.36051e+07
bowsprit-eco,cell_area_um2,1.35848e+06
bowsprit-eco,core_area_um2,5.28191e+06
bowsprit-eco,die_area_um2,9.51402e+06
bowsprit-eco,excepted_endpoints,22724
bowsprit-eco,exceptions,52
bowsprit-eco,hold_slack_ns,0.0896
bowsprit-eco,max_delays_ns,28.695
bowsprit-eco,period_ns,8.695
bowsprit-eco,power_mw,51.9505
bowsprit-eco,setup_slack_ns,1.22483
bowsprit-eco,synth_cells,56718
bowsprit-eco,timed_endpoints,111003
bowsprit-eco,wire_length_um,5.29757e+06
