name,figure,value
track_partition,bench_bit_cell_rate,32
track_partition,bench_window_end_ns,22822
track_partition,bench_window_start_ns,8278
track_partition,cell_area_um2,459337
track_partition,core_area_um2,1.38434e+06
track_partition,die_area_um2,1.40449e+06
track_partition,excepted_endpoints,1046
track_partition,exceptions,15
track_partition,hold_slack_ns,0.038514
track_partition,max_delays_ns,7
track_partition,period_ns,8
track_partition,power_mw,16.2242
track_partition,setup_slack_ns,0.350768
track_partition,synth_cells,20961
track_partition,timed_endpoints,32072
track_partition,wire_length_um,1.92095e+06
track_partition_150,bench_bit_cell_rate,32
track_partition_150,bench_window_end_ns,21427
track_partition_150,bench_window_start_ns,8095
track_partition_150,cell_area_um2,464240
track_partition_150,core_area_um2,1.38434e+06
track_partition_150,die_area_um2,1.40449e+06
track_partition_150,excepted_endpoints,806
track_partition_150,exceptions,15
track_partition_150,hold_slack_ns,0.062546
track_partition_150,max_delays_ns,6.5
track_partition_150,period_ns,8
track_partition_150,power_mw,14.3348
track_partition_150,setup_slack_ns,0.10294
track_partition_150,synth_cells,20094
track_partition_150,timed_endpoints,32714
track_partition_150,wire_length_um,1.85559e+06
track_partition_31,bench_bit_cell_rate,32
track_partition_31,bench_window_end_ns,21427
track_partition_31,bench_window_start_ns,8095
track_partition_31,cell_area_um2,477559
track_partition_31,core_area_um2,1.38434e+06
track_partition_31,die_area_um2,1.40449e+06
track_partition_31,excepted_endpoints,806
track_partition_31,exceptions,15
track_partition_31,hold_slack_ns,0.048113
track_partition_31,max_delays_ns,6.5
track_partition_31,period_ns,8
track_partition_31,power_mw,14.0634
track_partition_31,setup_slack_ns,0.092355
track_partition_31,synth_cells,20094
track_partition_31,timed_endpoints,32714
track_partition_31,wire_length_um,1.8939e+06
track_partition_40,bench_bit_cell_rate,32
track_partition_40,bench_window_end_ns,21427
track_partition_40,bench_window_start_ns,8095
track_partition_40,cell_area_um2,479343
track_partition_40,core_area_um2,1.79883e+06
track_partition_40,die_area_um2,1.82216e+06
track_partition_40,excepted_endpoints,1350
track_partition_40,exceptions,17
track_partition_40,hold_slack_ns,0.023391
track_partition_40,max_delays_ns,6.5
track_partition_40,multicycles,3
track_partition_40,period_ns,8
track_partition_40,power_mw,14.7023
track_partition_40,setup_slack_ns,0.104
track_partition_40,synth_cells,20091
track_partition_40,timed_endpoints,33058
track_partition_40,wire_length_um,1.95095e+06
track_partition_low_power,bench_bit_cell_rate,32
track_partition_low_power,bench_window_end_ns,22822
track_partition_low_power,bench_window_start_ns,8278
track_partition_low_power,cell_area_um2,457581
track_partition_low_power,core_area_um2,1.38434e+06
track_partition_low_power,die_area_um2,1.40449e+06
track_partition_low_power,excepted_endpoints,1046
track_partition_low_power,exceptions,15
track_partition_low_power,hold_slack_ns,0.056151
track_partition_low_power,max_delays_ns,7
track_partition_low_power,period_ns,8
track_partition_low_power,power_mw,12.4264
track_partition_low_power,setup_slack_ns,0.62102
track_partition_low_power,synth_cells,19824
track_partition_low_power,timed_endpoints,32138
track_partition_low_power,wire_length_um,1.87607e+06
write_formatter,bench_bit_cell_rate,32
write_formatter,bench_window_end_ns,22822
write_formatter,bench_window_start_ns,8278
write_formatter,cell_area_um2,151125
write_formatter,core_area_um2,6.56315e+06
write_formatter,die_area_um2,6.61801e+06
write_formatter,excepted_endpoints,1010
write_formatter,exceptions,29
write_formatter,hold_slack_ns,0.1145
write_formatter,max_delays_ns,7
write_formatter,period_ns,8
write_formatter,power_mw,79.4762
write_formatter,setup_slack_ns,0.852503
write_formatter,synth_cells,4721
write_formatter,timed_endpoints,11912
write_formatter,wire_length_um,1.03547e+06
write_formatter_150,bench_bit_cell_rate,32
write_formatter_150,bench_window_end_ns,21427
write_formatter_150,bench_window_start_ns,8095
write_formatter_150,cell_area_um2,153081
write_formatter_150,core_area_um2,6.56315e+06
write_formatter_150,die_area_um2,6.61801e+06
write_formatter_150,excepted_endpoints,1146
write_formatter_150,exceptions,29
write_formatter_150,hold_slack_ns,0.085035
write_formatter_150,max_delays_ns,6.5
write_formatter_150,period_ns,8
write_formatter_150,power_mw,72.6747
write_formatter_150,setup_slack_ns,0.613012
write_formatter_150,synth_cells,5124
write_formatter_150,timed_endpoints,12360
write_formatter_150,wire_length_um,1.04866e+06
write_formatter_31,bench_bit_cell_rate,32
write_formatter_31,bench_window_end_ns,21427
write_formatter_31,bench_window_start_ns,8095
write_formatter_31,cell_area_um2,158130
write_formatter_31,core_area_um2,6.56315e+06
write_formatter_31,die_area_um2,6.61801e+06
write_formatter_31,excepted_endpoints,1146
write_formatter_31,exceptions,29
write_formatter_31,hold_slack_ns,0.071236
write_formatter_31,max_delays_ns,6.5
write_formatter_31,period_ns,8
write_formatter_31,power_mw,71.8702
write_formatter_31,setup_slack_ns,0.525285
write_formatter_31,synth_cells,5124
write_formatter_31,timed_endpoints,12360
write_formatter_31,wire_length_um,1.06361e+06
write_formatter_32,bench_bit_cell_rate,32
write_formatter_32,bench_window_end_ns,21427
write_formatter_32,bench_window_start_ns,8095
write_formatter_32,cell_area_um2,161861
write_formatter_32,core_area_um2,6.56315e+06
write_formatter_32,die_area_um2,6.61801e+06
write_formatter_32,excepted_endpoints,1146
write_formatter_32,exceptions,29
write_formatter_32,hold_slack_ns,0.072824
write_formatter_32,max_delays_ns,6.5
write_formatter_32,period_ns,8
write_formatter_32,power_mw,72.2576
write_formatter_32,setup_slack_ns,0.457135
write_formatter_32,synth_cells,5111
write_formatter_32,timed_endpoints,12360
write_formatter_32,wire_length_um,1.20052e+06
write_formatter_40,bench_bit_cell_rate,32
write_formatter_40,bench_window_end_ns,21427
write_formatter_40,bench_window_start_ns,8095
write_formatter_40,cell_area_um2,164724
write_formatter_40,core_area_um2,8.51141e+06
write_formatter_40,die_area_um2,8.57897e+06
write_formatter_40,excepted_endpoints,1146
write_formatter_40,exceptions,29
write_formatter_40,hold_slack_ns,0.121784
write_formatter_40,max_delays_ns,6.5
write_formatter_40,period_ns,8
write_formatter_40,power_mw,74.7089
write_formatter_40,setup_slack_ns,0.538085
write_formatter_40,synth_cells,5111
write_formatter_40,timed_endpoints,12360
write_formatter_40,wire_length_um,1.39071e+06
write_formatter_50,bench_bit_cell_rate,32
write_formatter_50,bench_window_end_ns,21427
write_formatter_50,bench_window_start_ns,8095
write_formatter_50,cell_area_um2,179234
write_formatter_50,core_area_um2,8.58928e+06
write_formatter_50,die_area_um2,8.6399e+06
write_formatter_50,excepted_endpoints,1146
write_formatter_50,exceptions,29
write_formatter_50,hold_slack_ns,0.096849
write_formatter_50,max_delays_ns,6.5
write_formatter_50,period_ns,8
write_formatter_50,power_mw,75.98
write_formatter_50,setup_slack_ns,0.519816
write_formatter_50,synth_cells,5111
write_formatter_50,timed_endpoints,12360
write_formatter_50,wire_length_um,1.63307e+06
write_formatter_eco1,bench_bit_cell_rate,32
write_formatter_eco1,bench_window_end_ns,22822
write_formatter_eco1,bench_window_start_ns,8278
write_formatter_eco1,cell_area_um2,157679
write_formatter_eco1,core_area_um2,6.56315e+06
write_formatter_eco1,die_area_um2,6.61801e+06
write_formatter_eco1,excepted_endpoints,1146
write_formatter_eco1,exceptions,29
write_formatter_eco1,hold_slack_ns,0.099463
write_formatter_eco1,max_delays_ns,7
write_formatter_eco1,period_ns,8
write_formatter_eco1,power_mw,80.0689
write_formatter_eco1,setup_slack_ns,0.642629
write_formatter_eco1,synth_cells,4938
write_formatter_eco1,timed_endpoints,12360
write_formatter_eco1,wire_length_um,1.11887e+06
write_formatter_low_power,bench_bit_cell_rate,32
write_formatter_low_power,bench_window_end_ns,22822
write_formatter_low_power,bench_window_start_ns,8278
write_formatter_low_power,cell_area_um2,155048
write_formatter_low_power,core_area_um2,6.56315e+06
write_formatter_low_power,die_area_um2,6.61801e+06
write_formatter_low_power,excepted_endpoints,1146
write_formatter_low_power,exceptions,29
write_formatter_low_power,hold_slack_ns,0.101228
write_formatter_low_power,max_delays_ns,7
write_formatter_low_power,period_ns,8
write_formatter_low_power,power_mw,64.8305
write_formatter_low_power,setup_slack_ns,1.08643
write_formatter_low_power,synth_cells,5103
write_formatter_low_power,timed_endpoints,12360
write_formatter_low_power,wire_length_um,1.04212e+06
