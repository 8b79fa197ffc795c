name,figure,value
mct,bench_klt_group_cycles,1087
mct,bench_writeback_cycles,5
mct,cell_area_um2,4963.7
mct,core_area_um2,14949
mct,die_area_um2,15496.6
mct,excepted_endpoints,4
mct,exceptions,4
mct,hold_slack_ns,0.002141
mct,max_delays_ns,0.4
mct,period_ns,1
mct,power_mw,86.5126
mct,setup_slack_ns,0.139145
mct,synth_cells,33220
mct,timed_endpoints,22508
mct,wire_length_um,189222
mct_1100,bench_klt_group_cycles,1087
mct_1100,bench_writeback_cycles,5
mct_1100,cell_area_um2,4963.7
mct_1100,core_area_um2,14949
mct_1100,die_area_um2,15496.6
mct_1100,excepted_endpoints,4
mct_1100,exceptions,4
mct_1100,hold_slack_ns,0.002141
mct_1100,max_delays_ns,0.4
mct_1100,period_ns,0.909
mct_1100,power_mw,94.9518
mct_1100,setup_slack_ns,0.048145
mct_1100,synth_cells,33220
mct_1100,timed_endpoints,22508
mct_1100,wire_length_um,189222
mct_1100_margin,bench_klt_group_cycles,1087
mct_1100_margin,bench_writeback_cycles,5
mct_1100_margin,cell_area_um2,4972.33
mct_1100_margin,core_area_um2,14949
mct_1100_margin,die_area_um2,15496.6
mct_1100_margin,excepted_endpoints,4
mct_1100_margin,exceptions,4
mct_1100_margin,hold_slack_ns,0.008061
mct_1100_margin,max_delays_ns,0.4
mct_1100_margin,period_ns,0.909
mct_1100_margin,power_mw,94.9752
mct_1100_margin,setup_slack_ns,0.04854
mct_1100_margin,synth_cells,33252
mct_1100_margin,timed_endpoints,22540
mct_1100_margin,wire_length_um,190707
mct_1100_wraps,bench_klt_group_cycles,1087
mct_1100_wraps,bench_writeback_cycles,5
mct_1100_wraps,cell_area_um2,4972.28
mct_1100_wraps,core_area_um2,14949
mct_1100_wraps,die_area_um2,15496.6
mct_1100_wraps,excepted_endpoints,4
mct_1100_wraps,exceptions,4
mct_1100_wraps,hold_slack_ns,0.002209
mct_1100_wraps,max_delays_ns,0.4
mct_1100_wraps,period_ns,0.909
mct_1100_wraps,power_mw,94.975
mct_1100_wraps,setup_slack_ns,0.04854
mct_1100_wraps,synth_cells,33252
mct_1100_wraps,timed_endpoints,22540
mct_1100_wraps,wire_length_um,190697
mct_margin,bench_klt_group_cycles,1087
mct_margin,bench_writeback_cycles,5
mct_margin,cell_area_um2,4972.33
mct_margin,core_area_um2,14949
mct_margin,die_area_um2,15496.6
mct_margin,excepted_endpoints,4
mct_margin,exceptions,4
mct_margin,hold_slack_ns,0.008061
mct_margin,max_delays_ns,0.4
mct_margin,period_ns,1
mct_margin,power_mw,86.5339
mct_margin,setup_slack_ns,0.13954
mct_margin,synth_cells,33252
mct_margin,timed_endpoints,22540
mct_margin,wire_length_um,190707
mct_wraps,bench_klt_group_cycles,1087
mct_wraps,bench_writeback_cycles,5
mct_wraps,cell_area_um2,4972.28
mct_wraps,core_area_um2,14949
mct_wraps,die_area_um2,15496.6
mct_wraps,excepted_endpoints,4
mct_wraps,exceptions,4
mct_wraps,hold_slack_ns,0.002209
mct_wraps,max_delays_ns,0.4
mct_wraps,period_ns,1
mct_wraps,power_mw,86.5337
mct_wraps,setup_slack_ns,0.13954
mct_wraps,synth_cells,33252
mct_wraps,timed_endpoints,22540
mct_wraps,wire_length_um,190697
