name,figure,value
grd_engine,bench_sample_rate_pct,96.2
grd_engine,cell_area_um2,7693.4
grd_engine,core_area_um2,22632.8
grd_engine,die_area_um2,23328
grd_engine,excepted_endpoints,684
grd_engine,exceptions,18
grd_engine,hold_slack_ns,0.007575
grd_engine,max_delays_ns,1
grd_engine,period_ns,1
grd_engine,power_mw,39.2493
grd_engine,setup_slack_ns,0.049186
grd_engine,synth_cells,38031
grd_engine,timed_endpoints,43516
grd_engine,wire_length_um,334929
grd_engine_1200,bench_sample_rate_pct,96.2
grd_engine_1200,cell_area_um2,7930.15
grd_engine_1200,core_area_um2,22632.8
grd_engine_1200,die_area_um2,23328
grd_engine_1200,excepted_endpoints,684
grd_engine_1200,exceptions,18
grd_engine_1200,hold_slack_ns,0.007931
grd_engine_1200,max_delays_ns,1.833
grd_engine_1200,period_ns,0.833
grd_engine_1200,power_mw,47.2113
grd_engine_1200,setup_slack_ns,0.02307
grd_engine_1200,synth_cells,38264
grd_engine_1200,timed_endpoints,43516
grd_engine_1200,wire_length_um,351203
grd_engine_1200_compact,bench_sample_rate_pct,96.2
grd_engine_1200_compact,cell_area_um2,7972.27
grd_engine_1200_compact,core_area_um2,19105.6
grd_engine_1200_compact,die_area_um2,19744.8
grd_engine_1200_compact,excepted_endpoints,684
grd_engine_1200_compact,exceptions,18
grd_engine_1200_compact,hold_slack_ns,0.007577
grd_engine_1200_compact,max_delays_ns,1.833
grd_engine_1200_compact,period_ns,0.833
grd_engine_1200_compact,power_mw,46.8531
grd_engine_1200_compact,setup_slack_ns,0.002311
grd_engine_1200_compact,synth_cells,38068
grd_engine_1200_compact,timed_endpoints,43520
grd_engine_1200_compact,wire_length_um,350702
grd_engine_1200_dropped,bench_sample_rate_pct,96.2
grd_engine_1200_dropped,cell_area_um2,7963.2
grd_engine_1200_dropped,core_area_um2,22632.8
grd_engine_1200_dropped,die_area_um2,23328
grd_engine_1200_dropped,excepted_endpoints,684
grd_engine_1200_dropped,exceptions,18
grd_engine_1200_dropped,hold_slack_ns,0.005456
grd_engine_1200_dropped,max_delays_ns,1.833
grd_engine_1200_dropped,period_ns,0.833
grd_engine_1200_dropped,power_mw,47.0456
grd_engine_1200_dropped,setup_slack_ns,0.020173
grd_engine_1200_dropped,synth_cells,38068
grd_engine_1200_dropped,timed_endpoints,43520
grd_engine_1200_dropped,wire_length_um,351781
grd_engine_1200_lp,bench_sample_rate_pct,96.2
grd_engine_1200_lp,cell_area_um2,8098.91
grd_engine_1200_lp,core_area_um2,19105.6
grd_engine_1200_lp,die_area_um2,19744.8
grd_engine_1200_lp,excepted_endpoints,692
grd_engine_1200_lp,exceptions,18
grd_engine_1200_lp,hold_slack_ns,0.008006
grd_engine_1200_lp,max_delays_ns,1.833
grd_engine_1200_lp,period_ns,0.833
grd_engine_1200_lp,power_mw,43.6067
grd_engine_1200_lp,setup_slack_ns,0.00883
grd_engine_1200_lp,synth_cells,38376
grd_engine_1200_lp,timed_endpoints,43704
grd_engine_1200_lp,wire_length_um,353568
grd_engine_1200_masked,bench_sample_rate_pct,96.2
grd_engine_1200_masked,cell_area_um2,7972.27
grd_engine_1200_masked,core_area_um2,19105.6
grd_engine_1200_masked,die_area_um2,19744.8
grd_engine_1200_masked,excepted_endpoints,684
grd_engine_1200_masked,exceptions,18
grd_engine_1200_masked,hold_slack_ns,0.007577
grd_engine_1200_masked,max_delays_ns,1.833
grd_engine_1200_masked,period_ns,0.833
grd_engine_1200_masked,power_mw,46.8531
grd_engine_1200_masked,setup_slack_ns,0.002311
grd_engine_1200_masked,synth_cells,38091
grd_engine_1200_masked,timed_endpoints,43520
grd_engine_1200_masked,wire_length_um,350727
grd_engine_1200_spares,bench_sample_rate_pct,96.2
grd_engine_1200_spares,cell_area_um2,7963.2
grd_engine_1200_spares,core_area_um2,22632.8
grd_engine_1200_spares,die_area_um2,23328
grd_engine_1200_spares,excepted_endpoints,684
grd_engine_1200_spares,exceptions,18
grd_engine_1200_spares,hold_slack_ns,0.005436
grd_engine_1200_spares,max_delays_ns,1.833
grd_engine_1200_spares,period_ns,0.833
grd_engine_1200_spares,power_mw,47.0453
grd_engine_1200_spares,setup_slack_ns,0.020173
grd_engine_1200_spares,synth_cells,38264
grd_engine_1200_spares,timed_endpoints,43516
grd_engine_1200_spares,wire_length_um,351110
grd_engine_drop_clear,bench_sample_rate_pct,96.2
grd_engine_drop_clear,cell_area_um2,7699.41
grd_engine_drop_clear,core_area_um2,22632.8
grd_engine_drop_clear,die_area_um2,23328
grd_engine_drop_clear,excepted_endpoints,684
grd_engine_drop_clear,exceptions,18
grd_engine_drop_clear,hold_slack_ns,0.007575
grd_engine_drop_clear,max_delays_ns,1
grd_engine_drop_clear,period_ns,1
grd_engine_drop_clear,power_mw,39.2501
grd_engine_drop_clear,setup_slack_ns,0.049186
grd_engine_drop_clear,synth_cells,38109
grd_engine_drop_clear,timed_endpoints,43516
grd_engine_drop_clear,wire_length_um,335172
