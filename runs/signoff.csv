name,figure,value
scout_slice,bench_cycles,16491
scout_slice,bench_sustained_from_ns,488
scout_slice,bench_sustained_slots_per_crossing,44
scout_slice,bench_sustained_to_ns,12450.4
scout_slice,cell_area_um2,3312.71
scout_slice,core_area_um2,11192.7
scout_slice,die_area_um2,11730
scout_slice,excepted_endpoints,0
scout_slice,exceptions,1
scout_slice,hold_slack_ns,0.00834
scout_slice,period_ns,0.943
scout_slice,power_mw,31.7742
scout_slice,setup_slack_ns,0.004377
scout_slice,synth_cells,16528
scout_slice,timed_endpoints,17050
scout_slice,wire_length_um,158351
scout_slice_eco,bench_cycles,16491
scout_slice_eco,bench_sustained_from_ns,488
scout_slice_eco,bench_sustained_slots_per_crossing,44
scout_slice_eco,bench_sustained_to_ns,12450.4
scout_slice_eco,cell_area_um2,3317.15
scout_slice_eco,core_area_um2,11192.7
scout_slice_eco,die_area_um2,11730
scout_slice_eco,eco_cells_added_or_moved,45
scout_slice_eco,excepted_endpoints,0
scout_slice_eco,exceptions,1
scout_slice_eco,hold_slack_ns,0.001986
scout_slice_eco,period_ns,0.943
scout_slice_eco,power_mw,31.808
scout_slice_eco,setup_slack_ns,0.000872
scout_slice_eco,synth_cells,16573
scout_slice_eco,timed_endpoints,17054
scout_slice_eco,wire_length_um,160742
scout_unit,bench_cycles,16491
scout_unit,bench_sustained_from_ns,488
scout_unit,bench_sustained_slots_per_crossing,44
scout_unit,bench_sustained_to_ns,12450.4
scout_unit,cell_area_um2,2536.82
scout_unit,core_area_um2,191463
scout_unit,die_area_um2,193776
scout_unit,excepted_endpoints,338
scout_unit,exceptions,10
scout_unit,hold_slack_ns,0.003457
scout_unit,max_delays_ns,10.943
scout_unit,period_ns,0.943
scout_unit,power_mw,142.243
scout_unit,setup_slack_ns,0.031391
scout_unit,synth_cells,7675
scout_unit,timed_endpoints,12928
scout_unit,wire_length_um,392155
scout_unit_eco,bench_cycles,16491
scout_unit_eco,bench_sustained_from_ns,488
scout_unit_eco,bench_sustained_slots_per_crossing,44
scout_unit_eco,bench_sustained_to_ns,12450.4
scout_unit_eco,cell_area_um2,2536.82
scout_unit_eco,core_area_um2,191463
scout_unit_eco,die_area_um2,193776
scout_unit_eco,excepted_endpoints,338
scout_unit_eco,exceptions,10
scout_unit_eco,hold_slack_ns,0.003457
scout_unit_eco,max_delays_ns,10.943
scout_unit_eco,period_ns,0.943
scout_unit_eco,power_mw,142.379
scout_unit_eco,setup_slack_ns,0.031391
scout_unit_eco,synth_cells,7675
scout_unit_eco,timed_endpoints,12928
scout_unit_eco,wire_length_um,392155
