name,figure,value
sacile_fid,bench_cycles,19082
sacile_fid,bench_symbols_per_clock,4
sacile_fid,cell_area_um2,13009.1
sacile_fid,core_area_um2,37866.2
sacile_fid,die_area_um2,39566.4
sacile_fid,excepted_endpoints,430
sacile_fid,exceptions,64
sacile_fid,hold_slack_ns,0.009318
sacile_fid,max_delays_ns,23.7
sacile_fid,period_ns,1.25
sacile_fid,power_mw,29.8619
sacile_fid,setup_slack_ns,0.093616
sacile_fid,synth_cells,72365
sacile_fid,timed_endpoints,104986
sacile_fid,wire_length_um,490426
sacile_fid_850,bench_cycles,19082
sacile_fid_850,bench_symbols_per_clock,4
sacile_fid_850,cell_area_um2,13009.1
sacile_fid_850,core_area_um2,37866.2
sacile_fid_850,die_area_um2,39566.4
sacile_fid_850,excepted_endpoints,430
sacile_fid_850,exceptions,64
sacile_fid_850,hold_slack_ns,0.009318
sacile_fid_850,max_delays_ns,23.552
sacile_fid_850,period_ns,1.176
sacile_fid_850,power_mw,31.2576
sacile_fid_850,setup_slack_ns,0.021836
sacile_fid_850,synth_cells,72365
sacile_fid_850,timed_endpoints,104986
sacile_fid_850,wire_length_um,490426
sacile_fid_eco2,bench_cycles,19082
sacile_fid_eco2,bench_symbols_per_clock,4
sacile_fid_eco2,cell_area_um2,13060.4
sacile_fid_eco2,core_area_um2,37866.2
sacile_fid_eco2,die_area_um2,39566.4
sacile_fid_eco2,excepted_endpoints,426
sacile_fid_eco2,exceptions,63
sacile_fid_eco2,hold_slack_ns,0.009413
sacile_fid_eco2,max_delays_ns,23.7
sacile_fid_eco2,period_ns,1.25
sacile_fid_eco2,power_mw,49.9339
sacile_fid_eco2,setup_slack_ns,0.099296
sacile_fid_eco2,synth_cells,72328
sacile_fid_eco2,timed_endpoints,89880
sacile_fid_eco2,wire_length_um,496961
sacile_fid_eco2_850,bench_cycles,19082
sacile_fid_eco2_850,bench_symbols_per_clock,4
sacile_fid_eco2_850,cell_area_um2,13060.4
sacile_fid_eco2_850,core_area_um2,37866.2
sacile_fid_eco2_850,die_area_um2,39566.4
sacile_fid_eco2_850,excepted_endpoints,426
sacile_fid_eco2_850,exceptions,63
sacile_fid_eco2_850,hold_slack_ns,0.009413
sacile_fid_eco2_850,max_delays_ns,23.552
sacile_fid_eco2_850,period_ns,1.176
sacile_fid_eco2_850,power_mw,52.672
sacile_fid_eco2_850,setup_slack_ns,0.027516
sacile_fid_eco2_850,synth_cells,72328
sacile_fid_eco2_850,timed_endpoints,89880
sacile_fid_eco2_850,wire_length_um,496961
