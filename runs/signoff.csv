name,figure,value
maluku_fsi,bench_bin_cycles,45065
maluku_fsi,bench_idle_end_ns,3.29781e+06
maluku_fsi,bench_idle_start_ns,3.27381e+06
maluku_fsi,cell_area_um2,702959
maluku_fsi,core_area_um2,7.79354e+06
maluku_fsi,die_area_um2,7.91452e+06
maluku_fsi,excepted_endpoints,8024
maluku_fsi,exceptions,12
maluku_fsi,hold_slack_ns,0.046019
maluku_fsi,max_delays_ns,13.333
maluku_fsi,period_ns,13.333
maluku_fsi,power_mw,126.469
maluku_fsi,setup_slack_ns,0.466329
maluku_fsi,synth_cells,79150
maluku_fsi,timed_endpoints,40666
maluku_fsi,wire_length_um,3.12851e+06
