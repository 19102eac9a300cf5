name,figure,value
sacile_fid,bench_cycles,19082
sacile_fid,bench_symbols_per_clock,4
sacile_fid,cell_area_um2,12670.5
sacile_fid,core_area_um2,37866.2
sacile_fid,die_area_um2,39566.4
sacile_fid,excepted_endpoints,416
sacile_fid,exceptions,59
sacile_fid,hold_slack_ns,0.009001
sacile_fid,max_delays_ns,23.7
sacile_fid,period_ns,1.25
sacile_fid,power_mw,49.3154
sacile_fid,setup_slack_ns,0.039395
sacile_fid,synth_cells,71111
sacile_fid,timed_endpoints,89325
sacile_fid,wire_length_um,488022
sacile_fid_eco1,bench_cycles,19082
sacile_fid_eco1,bench_symbols_per_clock,4
sacile_fid_eco1,cell_area_um2,12671.3
sacile_fid_eco1,core_area_um2,37866.2
sacile_fid_eco1,die_area_um2,39566.4
sacile_fid_eco1,excepted_endpoints,416
sacile_fid_eco1,exceptions,59
sacile_fid_eco1,hold_slack_ns,0.008939
sacile_fid_eco1,max_delays_ns,23.7
sacile_fid_eco1,period_ns,1.25
sacile_fid_eco1,power_mw,49.3165
sacile_fid_eco1,setup_slack_ns,0.039395
sacile_fid_eco1,synth_cells,71467
sacile_fid_eco1,timed_endpoints,89328
sacile_fid_eco1,wire_length_um,488089
