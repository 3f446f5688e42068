name,figure,value
tdec_chan,bench_stream_switch_cycles,12
tdec_chan,bench_symbol_interval_cycles,2
tdec_chan,cell_area_um2,5934.63
tdec_chan,core_area_um2,25643.9
tdec_chan,die_area_um2,26340.3
tdec_chan,excepted_endpoints,18733
tdec_chan,exceptions,18
tdec_chan,hold_slack_ns,0.012309
tdec_chan,max_delays_ns,1
tdec_chan,period_ns,1.176
tdec_chan,power_mw,54.7812
tdec_chan,setup_slack_ns,0.095439
tdec_chan,synth_cells,28883
tdec_chan,timed_endpoints,40775
tdec_chan,wire_length_um,378890
tdec_chan_1g,bench_stream_switch_cycles,12
tdec_chan_1g,bench_symbol_interval_cycles,2
tdec_chan_1g,cell_area_um2,6026.89
tdec_chan_1g,core_area_um2,25643.9
tdec_chan_1g,die_area_um2,26340.3
tdec_chan_1g,excepted_endpoints,18733
tdec_chan_1g,exceptions,18
tdec_chan_1g,hold_slack_ns,0.013926
tdec_chan_1g,max_delays_ns,1
tdec_chan_1g,period_ns,1
tdec_chan_1g,power_mw,64.5931
tdec_chan_1g,setup_slack_ns,0.049286
tdec_chan_1g,synth_cells,28877
tdec_chan_1g,timed_endpoints,40775
tdec_chan_1g,wire_length_um,383545
tdec_chan_eco,bench_stream_switch_cycles,12
tdec_chan_eco,bench_symbol_interval_cycles,2
tdec_chan_eco,cell_area_um2,5940.07
tdec_chan_eco,core_area_um2,25643.9
tdec_chan_eco,die_area_um2,26340.3
tdec_chan_eco,excepted_endpoints,18733
tdec_chan_eco,exceptions,18
tdec_chan_eco,hold_slack_ns,0.012309
tdec_chan_eco,max_delays_ns,1
tdec_chan_eco,period_ns,1.176
tdec_chan_eco,power_mw,54.7883
tdec_chan_eco,setup_slack_ns,0.09544
tdec_chan_eco,synth_cells,28860
tdec_chan_eco,timed_endpoints,40775
tdec_chan_eco,wire_length_um,381730
tdec_chan_fix,bench_stream_switch_cycles,12
tdec_chan_fix,bench_symbol_interval_cycles,2
tdec_chan_fix,cell_area_um2,6137.74
tdec_chan_fix,core_area_um2,25643.9
tdec_chan_fix,die_area_um2,26340.3
tdec_chan_fix,excepted_endpoints,19047
tdec_chan_fix,exceptions,18
tdec_chan_fix,hold_slack_ns,0.016788
tdec_chan_fix,logic_power_mw,5.12545
tdec_chan_fix,max_delays_ns,1
tdec_chan_fix,period_ns,1
tdec_chan_fix,power_mw,62.8849
tdec_chan_fix,setup_slack_ns,0.056627
tdec_chan_fix,synth_cells,28489
tdec_chan_fix,timed_endpoints,41332
tdec_chan_fix,wire_length_um,380385
tdec_chan_lp,bench_stream_switch_cycles,12
tdec_chan_lp,bench_symbol_interval_cycles,2
tdec_chan_lp,cell_area_um2,5973.29
tdec_chan_lp,core_area_um2,25643.9
tdec_chan_lp,die_area_um2,26340.3
tdec_chan_lp,excepted_endpoints,18883
tdec_chan_lp,exceptions,18
tdec_chan_lp,hold_slack_ns,0.014517
tdec_chan_lp,logic_power_mw,5.06864
tdec_chan_lp,max_delays_ns,1
tdec_chan_lp,period_ns,1
tdec_chan_lp,power_mw,62.8277
tdec_chan_lp,setup_slack_ns,0.051245
tdec_chan_lp,synth_cells,28047
tdec_chan_lp,timed_endpoints,40922
tdec_chan_lp,wire_length_um,379926
tdec_chan_mend,bench_stream_switch_cycles,12
tdec_chan_mend,bench_symbol_interval_cycles,2
tdec_chan_mend,cell_area_um2,6006.19
tdec_chan_mend,core_area_um2,25643.9
tdec_chan_mend,die_area_um2,26340.3
tdec_chan_mend,excepted_endpoints,19047
tdec_chan_mend,exceptions,20
tdec_chan_mend,hold_slack_ns,0.010019
tdec_chan_mend,logic_power_mw,5.1494
tdec_chan_mend,max_delays_ns,1.6
tdec_chan_mend,period_ns,1
tdec_chan_mend,power_mw,62.8954
tdec_chan_mend,setup_slack_ns,0.062818
tdec_chan_mend,synth_cells,28489
tdec_chan_mend,timed_endpoints,41332
tdec_chan_mend,wire_length_um,382734
tdec_chan_metal,bench_stream_switch_cycles,12
tdec_chan_metal,bench_symbol_interval_cycles,2
tdec_chan_metal,cell_area_um2,6026.89
tdec_chan_metal,core_area_um2,25643.9
tdec_chan_metal,die_area_um2,26340.3
tdec_chan_metal,excepted_endpoints,18733
tdec_chan_metal,exceptions,18
tdec_chan_metal,hold_slack_ns,0.014132
tdec_chan_metal,max_delays_ns,1
tdec_chan_metal,period_ns,1
tdec_chan_metal,power_mw,64.5939
tdec_chan_metal,setup_slack_ns,0.049286
tdec_chan_metal,synth_cells,28841
tdec_chan_metal,timed_endpoints,40775
tdec_chan_metal,wire_length_um,383951
tdec_chan_retry,bench_stream_switch_cycles,12
tdec_chan_retry,bench_symbol_interval_cycles,2
tdec_chan_retry,cell_area_um2,6097.92
tdec_chan_retry,core_area_um2,25643.9
tdec_chan_retry,die_area_um2,26340.3
tdec_chan_retry,excepted_endpoints,19055
tdec_chan_retry,exceptions,20
tdec_chan_retry,hold_slack_ns,0.008373
tdec_chan_retry,logic_power_mw,5.01587
tdec_chan_retry,max_delays_ns,1.6
tdec_chan_retry,period_ns,1
tdec_chan_retry,power_mw,62.7446
tdec_chan_retry,setup_slack_ns,0.04759
tdec_chan_retry,synth_cells,28656
tdec_chan_retry,timed_endpoints,41337
tdec_chan_retry,wire_length_um,379584
tdec_top,bench_cycles,24957
tdec_top,bench_stream_switch_cycles,12
tdec_top,bench_symbol_interval_cycles,2
tdec_top,cell_area_um2,6703.4
tdec_top,core_area_um2,107207
tdec_top,die_area_um2,195473
tdec_top,excepted_endpoints,19522
tdec_top,exceptions,23
tdec_top,hold_slack_ns,0.00419
tdec_top,max_delays_ns,1
tdec_top,period_ns,1.176
tdec_top,power_mw,252.453
tdec_top,setup_slack_ns,0.114987
tdec_top,synth_cells,35896
tdec_top,timed_endpoints,49380
tdec_top,wire_length_um,373633
tdec_top_1g,bench_cycles,29074
tdec_top_1g,bench_stream_switch_cycles,12
tdec_top_1g,bench_symbol_interval_cycles,2
tdec_top_1g,cell_area_um2,6899.01
tdec_top_1g,core_area_um2,107207
tdec_top_1g,die_area_um2,195473
tdec_top_1g,excepted_endpoints,20164
tdec_top_1g,exceptions,23
tdec_top_1g,hold_slack_ns,0.001569
tdec_top_1g,max_delays_ns,1
tdec_top_1g,period_ns,1
tdec_top_1g,power_mw,298.064
tdec_top_1g,setup_slack_ns,0.094325
tdec_top_1g,synth_cells,37545
tdec_top_1g,timed_endpoints,50981
tdec_top_1g,wire_length_um,390280
tdec_top_eco,bench_cycles,24957
tdec_top_eco,bench_stream_switch_cycles,12
tdec_top_eco,bench_symbol_interval_cycles,2
tdec_top_eco,cell_area_um2,6703.4
tdec_top_eco,core_area_um2,107207
tdec_top_eco,die_area_um2,195473
tdec_top_eco,excepted_endpoints,19522
tdec_top_eco,exceptions,23
tdec_top_eco,hold_slack_ns,0.00419
tdec_top_eco,max_delays_ns,1
tdec_top_eco,period_ns,1.176
tdec_top_eco,power_mw,252.481
tdec_top_eco,setup_slack_ns,0.114987
tdec_top_eco,synth_cells,35896
tdec_top_eco,timed_endpoints,49380
tdec_top_eco,wire_length_um,373633
tdec_top_fix,bench_cycles,29074
tdec_top_fix,bench_stream_switch_cycles,12
tdec_top_fix,bench_symbol_interval_cycles,2
tdec_top_fix,cell_area_um2,7203.12
tdec_top_fix,core_area_um2,107207
tdec_top_fix,die_area_um2,195473
tdec_top_fix,excepted_endpoints,20286
tdec_top_fix,exceptions,23
tdec_top_fix,hold_slack_ns,0.009794
tdec_top_fix,logic_power_mw,7.02409
tdec_top_fix,max_delays_ns,1
tdec_top_fix,period_ns,1
tdec_top_fix,power_mw,283.842
tdec_top_fix,setup_slack_ns,0.068133
tdec_top_fix,synth_cells,37494
tdec_top_fix,timed_endpoints,51166
tdec_top_fix,wire_length_um,380032
tdec_top_lp,bench_cycles,29074
tdec_top_lp,bench_stream_switch_cycles,12
tdec_top_lp,bench_symbol_interval_cycles,2
tdec_top_lp,cell_area_um2,7153.72
tdec_top_lp,core_area_um2,107207
tdec_top_lp,die_area_um2,195473
tdec_top_lp,excepted_endpoints,20286
tdec_top_lp,exceptions,23
tdec_top_lp,hold_slack_ns,0.007328
tdec_top_lp,logic_power_mw,6.5092
tdec_top_lp,max_delays_ns,1
tdec_top_lp,period_ns,1
tdec_top_lp,power_mw,283.099
tdec_top_lp,setup_slack_ns,0.065602
tdec_top_lp,synth_cells,37304
tdec_top_lp,timed_endpoints,51166
tdec_top_lp,wire_length_um,392758
tdec_top_mend,bench_cycles,29075
tdec_top_mend,bench_stream_switch_cycles,12
tdec_top_mend,bench_symbol_interval_cycles,2
tdec_top_mend,cell_area_um2,7086.07
tdec_top_mend,core_area_um2,107207
tdec_top_mend,die_area_um2,195473
tdec_top_mend,excepted_endpoints,20286
tdec_top_mend,exceptions,23
tdec_top_mend,hold_slack_ns,0.010267
tdec_top_mend,logic_power_mw,6.57061
tdec_top_mend,max_delays_ns,1
tdec_top_mend,period_ns,1
tdec_top_mend,power_mw,283.431
tdec_top_mend,setup_slack_ns,0.059355
tdec_top_mend,synth_cells,37582
tdec_top_mend,timed_endpoints,51166
tdec_top_mend,wire_length_um,381857
tdec_top_metal,bench_cycles,29074
tdec_top_metal,bench_stream_switch_cycles,12
tdec_top_metal,bench_symbol_interval_cycles,2
tdec_top_metal,cell_area_um2,6899.01
tdec_top_metal,core_area_um2,107207
tdec_top_metal,die_area_um2,195473
tdec_top_metal,excepted_endpoints,20164
tdec_top_metal,exceptions,23
tdec_top_metal,hold_slack_ns,0.001647
tdec_top_metal,max_delays_ns,1
tdec_top_metal,period_ns,1
tdec_top_metal,power_mw,298.067
tdec_top_metal,setup_slack_ns,0.094325
tdec_top_metal,synth_cells,37796
tdec_top_metal,timed_endpoints,50981
tdec_top_metal,wire_length_um,390332
tdec_top_retry,bench_cycles,29075
tdec_top_retry,bench_stream_switch_cycles,12
tdec_top_retry,bench_symbol_interval_cycles,2
tdec_top_retry,cell_area_um2,7175.53
tdec_top_retry,core_area_um2,107207
tdec_top_retry,die_area_um2,195473
tdec_top_retry,excepted_endpoints,20292
tdec_top_retry,exceptions,23
tdec_top_retry,hold_slack_ns,0.005539
tdec_top_retry,logic_power_mw,6.69805
tdec_top_retry,max_delays_ns,1
tdec_top_retry,period_ns,1
tdec_top_retry,power_mw,282.955
tdec_top_retry,setup_slack_ns,0.053967
tdec_top_retry,synth_cells,37542
tdec_top_retry,timed_endpoints,51181
tdec_top_retry,wire_length_um,385729
