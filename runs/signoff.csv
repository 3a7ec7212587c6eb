name,figure,value
hanoi_chest,bench_intake_rate_permille,1000
hanoi_chest,bench_slot_cycles,105238
hanoi_chest,cell_area_um2,19871.4
hanoi_chest,core_area_um2,48835.9
hanoi_chest,die_area_um2,50879.5
hanoi_chest,excepted_endpoints,3612
hanoi_chest,exceptions,16
hanoi_chest,hold_slack_ns,0.001621
hanoi_chest,max_delays_ns,0.8138
hanoi_chest,period_ns,0.8138
hanoi_chest,power_mw,106.045
hanoi_chest,setup_slack_ns,0.006197
hanoi_chest,synth_cells,123924
hanoi_chest,timed_endpoints,72181
hanoi_chest,wire_length_um,977545
