name,figure,value
percale_enc,bench_cycles,74683
percale_enc,bench_fill_cycles,6426
percale_enc,bench_frame_cycles,137
percale_enc,cell_area_um2,739843
percale_enc,core_area_um2,3.52133e+06
percale_enc,die_area_um2,3.76751e+06
percale_enc,excepted_endpoints,1354
percale_enc,exceptions,14
percale_enc,hold_slack_ns,0.062291
percale_enc,max_delays_ns,28
percale_enc,period_ns,8.695
percale_enc,power_mw,42.3577
percale_enc,setup_slack_ns,0.705227
percale_enc,synth_cells,29793
percale_enc,timed_endpoints,45745
percale_enc,wire_length_um,3.6869e+06
percale_enc_compact,bench_cycles,74683
percale_enc_compact,bench_fill_cycles,6426
percale_enc_compact,bench_frame_cycles,137
percale_enc_compact,cell_area_um2,674060
percale_enc_compact,core_area_um2,3.09346e+06
percale_enc_compact,die_area_um2,3.32459e+06
percale_enc_compact,excepted_endpoints,860
percale_enc_compact,exceptions,14
percale_enc_compact,hold_slack_ns,0.009727
percale_enc_compact,max_delays_ns,28
percale_enc_compact,period_ns,8.695
percale_enc_compact,power_mw,38.0434
percale_enc_compact,setup_slack_ns,0.470703
percale_enc_compact,synth_cells,28657
percale_enc_compact,timed_endpoints,39369
percale_enc_compact,wire_length_um,2.49197e+06
percale_enc_eco,bench_cycles,74683
percale_enc_eco,bench_fill_cycles,6426
percale_enc_eco,bench_frame_cycles,137
percale_enc_eco,cell_area_um2,741941
percale_enc_eco,core_area_um2,3.52133e+06
percale_enc_eco,die_area_um2,3.76751e+06
percale_enc_eco,excepted_endpoints,1372
percale_enc_eco,exceptions,14
percale_enc_eco,hold_slack_ns,0.062486
percale_enc_eco,max_delays_ns,28
percale_enc_eco,period_ns,8.695
percale_enc_eco,power_mw,42.4332
percale_enc_eco,setup_slack_ns,0.113539
percale_enc_eco,synth_cells,30287
percale_enc_eco,timed_endpoints,45803
percale_enc_eco,wire_length_um,3.70508e+06
percale_enc_fast,bench_cycles,75504
percale_enc_fast,bench_fill_cycles,7228
percale_enc_fast,bench_frame_cycles,137
percale_enc_fast,cell_area_um2,756169
percale_enc_fast,core_area_um2,3.52133e+06
percale_enc_fast,die_area_um2,3.76751e+06
percale_enc_fast,excepted_endpoints,2411
percale_enc_fast,exceptions,17
percale_enc_fast,hold_slack_ns,0.021608
percale_enc_fast,max_delays_ns,33
percale_enc_fast,multicycles,3
percale_enc_fast,period_ns,7.246
percale_enc_fast,power_mw,50.956
percale_enc_fast,setup_slack_ns,0.403966
percale_enc_fast,synth_cells,30029
percale_enc_fast,timed_endpoints,45921
percale_enc_fast,wire_length_um,3.80928e+06
percale_enc_fast_eco,bench_cycles,75504
percale_enc_fast_eco,bench_fill_cycles,7228
percale_enc_fast_eco,bench_frame_cycles,137
percale_enc_fast_eco,cell_area_um2,758120
percale_enc_fast_eco,core_area_um2,3.52133e+06
percale_enc_fast_eco,die_area_um2,3.76751e+06
percale_enc_fast_eco,excepted_endpoints,2433
percale_enc_fast_eco,exceptions,18
percale_enc_fast_eco,hold_slack_ns,0.021137
percale_enc_fast_eco,max_delays_ns,43
percale_enc_fast_eco,multicycles,3
percale_enc_fast_eco,period_ns,7.246
percale_enc_fast_eco,power_mw,51.0371
percale_enc_fast_eco,setup_slack_ns,0.338303
percale_enc_fast_eco,synth_cells,29601
percale_enc_fast_eco,timed_endpoints,45979
percale_enc_fast_eco,wire_length_um,3.82637e+06
percale_enc_fast_lp,bench_cycles,75504
percale_enc_fast_lp,bench_fill_cycles,7228
percale_enc_fast_lp,bench_frame_cycles,137
percale_enc_fast_lp,cell_area_um2,740742
percale_enc_fast_lp,core_area_um2,3.52133e+06
percale_enc_fast_lp,die_area_um2,3.76751e+06
percale_enc_fast_lp,excepted_endpoints,2401
percale_enc_fast_lp,exceptions,18
percale_enc_fast_lp,hold_slack_ns,0.077053
percale_enc_fast_lp,max_delays_ns,43
percale_enc_fast_lp,multicycles,3
percale_enc_fast_lp,period_ns,7.246
percale_enc_fast_lp,power_mw,30.3099
percale_enc_fast_lp,setup_slack_ns,0.013272
percale_enc_fast_lp,synth_cells,25567
percale_enc_fast_lp,timed_endpoints,46185
percale_enc_fast_lp,wire_length_um,3.78904e+06
