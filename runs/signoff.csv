name,figure,value
cardigan_cpe,bench_cycles_per_update,24
cardigan_cpe,bench_steady_from_ns,6632
cardigan_cpe,bench_steady_to_ns,43472
cardigan_cpe,cell_area_um2,19155.7
cardigan_cpe,core_area_um2,43025.1
cardigan_cpe,die_area_um2,44862.4
cardigan_cpe,excepted_endpoints,0
cardigan_cpe,exceptions,1
cardigan_cpe,hold_slack_ns,0.003463
cardigan_cpe,period_ns,1
cardigan_cpe,power_mw,48.545
cardigan_cpe,setup_slack_ns,0.003557
cardigan_cpe,synth_cells,122923
cardigan_cpe,timed_endpoints,76930
cardigan_cpe,wire_length_um,671518
cardigan_cpe_1g2,bench_cycles_per_update,24
cardigan_cpe_1g2,bench_steady_from_ns,5524.5
cardigan_cpe_1g2,bench_steady_to_ns,36212.2
cardigan_cpe_1g2,cell_area_um2,19155.7
cardigan_cpe_1g2,core_area_um2,43025.1
cardigan_cpe_1g2,die_area_um2,44862.4
cardigan_cpe_1g2,excepted_endpoints,0
cardigan_cpe_1g2,exceptions,1
cardigan_cpe_1g2,hold_slack_ns,0.003463
cardigan_cpe_1g2,period_ns,0.833
cardigan_cpe_1g2,power_mw,57.9689
cardigan_cpe_1g2,setup_slack_ns,-0.163443
cardigan_cpe_1g2,synth_cells,122923
cardigan_cpe_1g2,timed_endpoints,76930
cardigan_cpe_1g2,wire_length_um,671518
cardigan_cpe_drops,bench_cycles_per_update,24
cardigan_cpe_drops,bench_steady_from_ns,6632
cardigan_cpe_drops,bench_steady_to_ns,43472
cardigan_cpe_drops,cell_area_um2,19098
cardigan_cpe_drops,core_area_um2,43025.1
cardigan_cpe_drops,die_area_um2,44862.4
cardigan_cpe_drops,excepted_endpoints,0
cardigan_cpe_drops,exceptions,1
cardigan_cpe_drops,hold_slack_ns,0.004789
cardigan_cpe_drops,period_ns,1
cardigan_cpe_drops,power_mw,49.7887
cardigan_cpe_drops,setup_slack_ns,0.004938
cardigan_cpe_drops,synth_cells,121553
cardigan_cpe_drops,timed_endpoints,75193
cardigan_cpe_drops,wire_length_um,647652
