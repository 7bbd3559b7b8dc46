name,figure,value
salu,bench_cycles,6693
salu,bench_packets_per_kcycle,1000
salu,bench_window_end_ns,6552.5
salu,bench_window_start_ns,3542.5
salu,cell_area_um2,6432.55
salu,core_area_um2,115107
salu,die_area_um2,115577
salu,excepted_endpoints,600
salu,exceptions,22
salu,hold_slack_ns,0.005336
salu,max_delays_ns,16
salu,period_ns,1
salu,power_mw,297.801
salu,setup_slack_ns,-0.048827
salu,synth_cells,25709
salu,timed_endpoints,18216
salu,wire_length_um,964342
salu_row,bench_cycles,6693
salu_row,bench_packets_per_kcycle,1000
salu_row,bench_window_end_ns,6552.5
salu_row,bench_window_start_ns,3542.5
salu_row,cell_area_um2,2870.03
salu_row,core_area_um2,10461.2
salu_row,die_area_um2,10564.8
salu_row,excepted_endpoints,0
salu_row,exceptions,2
salu_row,hold_slack_ns,0.00407
salu_row,period_ns,1
salu_row,power_mw,33.0682
salu_row,setup_slack_ns,0.009179
salu_row,synth_cells,18344
salu_row,timed_endpoints,11150
salu_row,wire_length_um,141888
salu_row_b0,bench_cycles,6693
salu_row_b0,bench_packets_per_kcycle,1000
salu_row_b0,bench_window_end_ns,6552.5
salu_row_b0,bench_window_start_ns,3542.5
salu_row_b0,cell_area_um2,2919.24
salu_row_b0,core_area_um2,10461.2
salu_row_b0,die_area_um2,10564.8
salu_row_b0,excepted_endpoints,0
salu_row_b0,exceptions,2
salu_row_b0,hold_slack_ns,0.000208
salu_row_b0,period_ns,1
salu_row_b0,power_mw,33.0877
salu_row_b0,setup_slack_ns,0.0094
salu_row_b0,synth_cells,18344
salu_row_b0,timed_endpoints,11150
salu_row_b0,wire_length_um,142663
