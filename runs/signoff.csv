name,figure,value
cardigan_cpe,bench_cycles_per_update,24
cardigan_cpe,bench_steady_from_ns,6632
cardigan_cpe,bench_steady_to_ns,43472
cardigan_cpe,cell_area_um2,19098
cardigan_cpe,core_area_um2,43025.1
cardigan_cpe,die_area_um2,44862.4
cardigan_cpe,excepted_endpoints,0
cardigan_cpe,exceptions,1
cardigan_cpe,hold_slack_ns,0.004889
cardigan_cpe,period_ns,1
cardigan_cpe,power_mw,49.7876
cardigan_cpe,setup_slack_ns,0.004938
cardigan_cpe,synth_cells,121949
cardigan_cpe,timed_endpoints,75167
cardigan_cpe,wire_length_um,647313
