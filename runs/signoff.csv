name,figure,value
ozona_trg,bench_cycles,46505
ozona_trg,bench_decoded_gsym_s,4.1534
ozona_trg,bench_lost_packets,0
ozona_trg,bench_stream_gap_cycles,0
ozona_trg,cell_area_um2,9241.42
ozona_trg,core_area_um2,20370
ozona_trg,die_area_um2,21629.7
ozona_trg,excepted_endpoints,190
ozona_trg,exceptions,9
ozona_trg,hold_slack_ns,0.009903
ozona_trg,max_delays_ns,3.76472
ozona_trg,period_ns,0.94118
ozona_trg,power_mw,49.1833
ozona_trg,setup_slack_ns,0.130035
ozona_trg,synth_cells,55355
ozona_trg,timed_endpoints,60197
ozona_trg,wire_length_um,437628
ozona_trg_1250,bench_cycles,46649
ozona_trg_1250,bench_decoded_gsym_s,4.8864
ozona_trg_1250,bench_lost_packets,0
ozona_trg_1250,bench_stream_gap_cycles,0
ozona_trg_1250,cell_area_um2,9289.24
ozona_trg_1250,core_area_um2,20370
ozona_trg_1250,die_area_um2,21629.7
ozona_trg_1250,excepted_endpoints,190
ozona_trg_1250,exceptions,9
ozona_trg_1250,hold_slack_ns,0.009003
ozona_trg_1250,max_delays_ns,3.2
ozona_trg_1250,period_ns,0.8
ozona_trg_1250,power_mw,53.7377
ozona_trg_1250,setup_slack_ns,0.018295
ozona_trg_1250,synth_cells,55020
ozona_trg_1250,timed_endpoints,60212
ozona_trg_1250,wire_length_um,452816
ozona_trg_eco,bench_cycles,46649
ozona_trg_eco,bench_decoded_gsym_s,4.1534
ozona_trg_eco,bench_lost_packets,0
ozona_trg_eco,bench_stream_gap_cycles,0
ozona_trg_eco,cell_area_um2,9255.43
ozona_trg_eco,core_area_um2,20370
ozona_trg_eco,die_area_um2,21629.7
ozona_trg_eco,excepted_endpoints,190
ozona_trg_eco,exceptions,9
ozona_trg_eco,hold_slack_ns,0.009902
ozona_trg_eco,max_delays_ns,3.76472
ozona_trg_eco,period_ns,0.94118
ozona_trg_eco,power_mw,49.1766
ozona_trg_eco,setup_slack_ns,0.130394
ozona_trg_eco,synth_cells,55282
ozona_trg_eco,timed_endpoints,60203
ozona_trg_eco,wire_length_um,444840
ozona_trg_w128,bench_cycles,46649
ozona_trg_w128,bench_decoded_gsym_s,4.8864
ozona_trg_w128,bench_lost_packets,0
ozona_trg_w128,bench_stream_gap_cycles,0
ozona_trg_w128,cell_area_um2,9468.09
ozona_trg_w128,core_area_um2,20370
ozona_trg_w128,die_area_um2,21629.7
ozona_trg_w128,excepted_endpoints,190
ozona_trg_w128,exceptions,9
ozona_trg_w128,hold_slack_ns,0.009725
ozona_trg_w128,max_delays_ns,3.2
ozona_trg_w128,period_ns,0.8
ozona_trg_w128,power_mw,51.9937
ozona_trg_w128,setup_slack_ns,0.013708
ozona_trg_w128,synth_cells,55065
ozona_trg_w128,timed_endpoints,60172
ozona_trg_w128,wire_length_um,433087
ozona_trg_w128_eco,bench_cycles,46649
ozona_trg_w128_eco,bench_decoded_gsym_s,4.8864
ozona_trg_w128_eco,bench_lost_packets,0
ozona_trg_w128_eco,bench_stream_gap_cycles,0
ozona_trg_w128_eco,cell_area_um2,9468.09
ozona_trg_w128_eco,core_area_um2,20370
ozona_trg_w128_eco,die_area_um2,21629.7
ozona_trg_w128_eco,excepted_endpoints,190
ozona_trg_w128_eco,exceptions,9
ozona_trg_w128_eco,hold_slack_ns,0.009662
ozona_trg_w128_eco,max_delays_ns,3.2
ozona_trg_w128_eco,period_ns,0.8
ozona_trg_w128_eco,power_mw,51.9966
ozona_trg_w128_eco,setup_slack_ns,0.015573
ozona_trg_w128_eco,synth_cells,55263
ozona_trg_w128_eco,timed_endpoints,60172
ozona_trg_w128_eco,wire_length_um,434375
ozona_trg_w128_fix,bench_cycles,46649
ozona_trg_w128_fix,bench_decoded_gsym_s,4.8864
ozona_trg_w128_fix,bench_lost_packets,0
ozona_trg_w128_fix,bench_stream_gap_cycles,0
ozona_trg_w128_fix,cell_area_um2,9746.39
ozona_trg_w128_fix,cell_power_mw,13.7725
ozona_trg_w128_fix,core_area_um2,20370
ozona_trg_w128_fix,die_area_um2,21629.7
ozona_trg_w128_fix,excepted_endpoints,190
ozona_trg_w128_fix,exceptions,9
ozona_trg_w128_fix,hold_slack_ns,0.004038
ozona_trg_w128_fix,max_delays_ns,3.2
ozona_trg_w128_fix,period_ns,0.8
ozona_trg_w128_fix,power_mw,46.0468
ozona_trg_w128_fix,setup_slack_ns,0.026242
ozona_trg_w128_fix,synth_cells,56024
ozona_trg_w128_fix,timed_endpoints,60682
ozona_trg_w128_fix,wire_length_um,440089
ozona_trg_w128_fix2,bench_cycles,46649
ozona_trg_w128_fix2,bench_decoded_gsym_s,4.8864
ozona_trg_w128_fix2,bench_lost_packets,0
ozona_trg_w128_fix2,bench_stream_gap_cycles,0
ozona_trg_w128_fix2,cell_area_um2,10513.4
ozona_trg_w128_fix2,cell_power_mw,14.1811
ozona_trg_w128_fix2,core_area_um2,20370
ozona_trg_w128_fix2,die_area_um2,21629.7
ozona_trg_w128_fix2,excepted_endpoints,190
ozona_trg_w128_fix2,exceptions,9
ozona_trg_w128_fix2,hold_slack_ns,0.009914
ozona_trg_w128_fix2,max_delays_ns,3.2
ozona_trg_w128_fix2,period_ns,0.8
ozona_trg_w128_fix2,power_mw,46.4801
ozona_trg_w128_fix2,setup_slack_ns,0.019626
ozona_trg_w128_fix2,synth_cells,61217
ozona_trg_w128_fix2,timed_endpoints,63508
ozona_trg_w128_fix2,wire_length_um,482632
ozona_trg_w128_fix3,bench_cycles,46649
ozona_trg_w128_fix3,bench_decoded_gsym_s,4.8864
ozona_trg_w128_fix3,bench_lost_packets,0
ozona_trg_w128_fix3,bench_stream_gap_cycles,0
ozona_trg_w128_fix3,cell_area_um2,10572.1
ozona_trg_w128_fix3,cell_power_mw,14.4738
ozona_trg_w128_fix3,core_area_um2,20370
ozona_trg_w128_fix3,die_area_um2,21629.7
ozona_trg_w128_fix3,excepted_endpoints,190
ozona_trg_w128_fix3,exceptions,9
ozona_trg_w128_fix3,hold_slack_ns,0.007306
ozona_trg_w128_fix3,max_delays_ns,3.2
ozona_trg_w128_fix3,period_ns,0.8
ozona_trg_w128_fix3,power_mw,46.7481
ozona_trg_w128_fix3,setup_slack_ns,0.031822
ozona_trg_w128_fix3,synth_cells,61191
ozona_trg_w128_fix3,timed_endpoints,63508
ozona_trg_w128_fix3,wire_length_um,477172
ozona_trg_w128_lp,bench_cycles,46649
ozona_trg_w128_lp,bench_decoded_gsym_s,4.8864
ozona_trg_w128_lp,bench_lost_packets,0
ozona_trg_w128_lp,bench_stream_gap_cycles,0
ozona_trg_w128_lp,cell_area_um2,9760.67
ozona_trg_w128_lp,cell_power_mw,14.0899
ozona_trg_w128_lp,core_area_um2,20370
ozona_trg_w128_lp,die_area_um2,21629.7
ozona_trg_w128_lp,excepted_endpoints,190
ozona_trg_w128_lp,exceptions,9
ozona_trg_w128_lp,hold_slack_ns,0.005038
ozona_trg_w128_lp,max_delays_ns,3.2
ozona_trg_w128_lp,period_ns,0.8
ozona_trg_w128_lp,power_mw,46.3716
ozona_trg_w128_lp,setup_slack_ns,0.050256
ozona_trg_w128_lp,synth_cells,55733
ozona_trg_w128_lp,timed_endpoints,60712
ozona_trg_w128_lp,wire_length_um,447957
