name,figure,value
rdo_lane,bench_cycles_per_4x4,28
rdo_lane,bench_cycles_per_8x8,96
rdo_lane,bench_multipliers,4
rdo_lane,bench_res_beats_per_8x8,8
rdo_lane,bench_res_cycles_per_8x8,8
rdo_lane,cell_area_um2,18251.4
rdo_lane,core_area_um2,36998.2
rdo_lane,die_area_um2,37875.3
rdo_lane,excepted_endpoints,0
rdo_lane,exceptions,2
rdo_lane,hold_slack_ns,0.007561
rdo_lane,period_ns,0.909
rdo_lane,power_mw,95.0435
rdo_lane,setup_slack_ns,-0.040405
rdo_lane,synth_cells,130625
rdo_lane,timed_endpoints,64666
rdo_lane,wire_length_um,993094
rdo_top,bench_cycles_per_4x4,28
rdo_top,bench_cycles_per_8x8,96
rdo_top,bench_multipliers,4
rdo_top,bench_res_beats_per_8x8,8
rdo_top,bench_res_cycles_per_8x8,8
rdo_top,cell_area_um2,2720.5
rdo_top,core_area_um2,241229
rdo_top,die_area_um2,241229
rdo_top,excepted_endpoints,0
rdo_top,exceptions,2
rdo_top,hold_slack_ns,0.006897
rdo_top,period_ns,0.909
rdo_top,power_mw,400.094
rdo_top,setup_slack_ns,0.013965
rdo_top,synth_cells,14312
rdo_top,timed_endpoints,13990
rdo_top,wire_length_um,396726
