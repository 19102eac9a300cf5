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
