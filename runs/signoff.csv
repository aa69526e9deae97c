name,figure,value
scout_slice,bench_cycles,16491
scout_slice,bench_sustained_from_ns,488
scout_slice,bench_sustained_slots_per_crossing,44
scout_slice,bench_sustained_to_ns,12450.4
scout_slice,cell_area_um2,3321.64
scout_slice,core_area_um2,11192.7
scout_slice,die_area_um2,11730
scout_slice,excepted_endpoints,0
scout_slice,exceptions,1
scout_slice,hold_slack_ns,0.002536
scout_slice,period_ns,0.943
scout_slice,power_mw,65.4194
scout_slice,setup_slack_ns,0.011032
scout_slice,synth_cells,16541
scout_slice,timed_endpoints,17018
scout_slice,wire_length_um,157234
