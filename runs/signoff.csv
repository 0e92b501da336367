name,figure,value
track_partition,bench_bit_cell_rate,32
track_partition,bench_window_end_ns,22822
track_partition,bench_window_start_ns,8278
track_partition,cell_area_um2,462977
track_partition,core_area_um2,1.38434e+06
track_partition,die_area_um2,1.40449e+06
track_partition,excepted_endpoints,1058
track_partition,exceptions,15
track_partition,hold_slack_ns,0.075914
track_partition,max_delays_ns,7
track_partition,period_ns,8
track_partition,power_mw,16.2606
track_partition,setup_slack_ns,0.893475
track_partition,synth_cells,20962
track_partition,timed_endpoints,32087
track_partition,wire_length_um,1.86855e+06
track_partition_150,bench_bit_cell_rate,32
track_partition_150,bench_window_end_ns,21427
track_partition_150,bench_window_start_ns,8095
track_partition_150,cell_area_um2,463516
track_partition_150,core_area_um2,1.38434e+06
track_partition_150,die_area_um2,1.40449e+06
track_partition_150,excepted_endpoints,818
track_partition_150,exceptions,15
track_partition_150,hold_slack_ns,0.056492
track_partition_150,max_delays_ns,6.5
track_partition_150,period_ns,8
track_partition_150,power_mw,14.1641
track_partition_150,setup_slack_ns,0.451865
track_partition_150,synth_cells,19865
track_partition_150,timed_endpoints,32729
track_partition_150,wire_length_um,1.89064e+06
track_partition_31,bench_bit_cell_rate,32
track_partition_31,bench_window_end_ns,21427
track_partition_31,bench_window_start_ns,8095
track_partition_31,cell_area_um2,477840
track_partition_31,core_area_um2,1.38434e+06
track_partition_31,die_area_um2,1.40449e+06
track_partition_31,excepted_endpoints,818
track_partition_31,exceptions,15
track_partition_31,hold_slack_ns,0.059658
track_partition_31,max_delays_ns,6.5
track_partition_31,period_ns,8
track_partition_31,power_mw,14.4507
track_partition_31,setup_slack_ns,0.296589
track_partition_31,synth_cells,19865
track_partition_31,timed_endpoints,32729
track_partition_31,wire_length_um,1.94499e+06
track_partition_40,bench_bit_cell_rate,32
track_partition_40,bench_window_end_ns,21427
track_partition_40,bench_window_start_ns,8095
track_partition_40,cell_area_um2,478073
track_partition_40,core_area_um2,1.79883e+06
track_partition_40,die_area_um2,1.82216e+06
track_partition_40,excepted_endpoints,1362
track_partition_40,exceptions,17
track_partition_40,hold_slack_ns,0.047807
track_partition_40,max_delays_ns,6.5
track_partition_40,multicycles,3
track_partition_40,period_ns,8
track_partition_40,power_mw,14.4495
track_partition_40,setup_slack_ns,0.367236
track_partition_40,synth_cells,20054
track_partition_40,timed_endpoints,33073
track_partition_40,wire_length_um,2.06591e+06
track_partition_low_power,bench_bit_cell_rate,32
track_partition_low_power,bench_window_end_ns,22822
track_partition_low_power,bench_window_start_ns,8278
track_partition_low_power,cell_area_um2,459529
track_partition_low_power,core_area_um2,1.38434e+06
track_partition_low_power,die_area_um2,1.40449e+06
track_partition_low_power,excepted_endpoints,1058
track_partition_low_power,exceptions,15
track_partition_low_power,hold_slack_ns,0.055093
track_partition_low_power,max_delays_ns,7
track_partition_low_power,period_ns,8
track_partition_low_power,power_mw,12.56
track_partition_low_power,setup_slack_ns,0.250829
track_partition_low_power,synth_cells,19824
track_partition_low_power,timed_endpoints,32153
track_partition_low_power,wire_length_um,1.85597e+06
write_formatter,bench_bit_cell_rate,32
write_formatter,bench_window_end_ns,22822
write_formatter,bench_window_start_ns,8278
write_formatter,cell_area_um2,149525
write_formatter,core_area_um2,6.56315e+06
write_formatter,die_area_um2,6.61801e+06
write_formatter,excepted_endpoints,846
write_formatter,exceptions,29
write_formatter,hold_slack_ns,0.132819
write_formatter,max_delays_ns,7
write_formatter,period_ns,8
write_formatter,power_mw,79.6905
write_formatter,setup_slack_ns,0.704652
write_formatter,synth_cells,4623
write_formatter,timed_endpoints,11833
write_formatter,wire_length_um,1.04972e+06
write_formatter_150,bench_bit_cell_rate,32
write_formatter_150,bench_window_end_ns,21427
write_formatter_150,bench_window_start_ns,8095
write_formatter_150,cell_area_um2,154271
write_formatter_150,core_area_um2,6.56315e+06
write_formatter_150,die_area_um2,6.61801e+06
write_formatter_150,excepted_endpoints,982
write_formatter_150,exceptions,29
write_formatter_150,hold_slack_ns,0.094951
write_formatter_150,max_delays_ns,6.5
write_formatter_150,period_ns,8
write_formatter_150,power_mw,72.1584
write_formatter_150,setup_slack_ns,0.559654
write_formatter_150,synth_cells,4995
write_formatter_150,timed_endpoints,12273
write_formatter_150,wire_length_um,1.05218e+06
write_formatter_31,bench_bit_cell_rate,32
write_formatter_31,bench_window_end_ns,21427
write_formatter_31,bench_window_start_ns,8095
write_formatter_31,cell_area_um2,157891
write_formatter_31,core_area_um2,6.56315e+06
write_formatter_31,die_area_um2,6.61801e+06
write_formatter_31,excepted_endpoints,982
write_formatter_31,exceptions,29
write_formatter_31,hold_slack_ns,0.103882
write_formatter_31,max_delays_ns,6.5
write_formatter_31,period_ns,8
write_formatter_31,power_mw,73.4684
write_formatter_31,setup_slack_ns,0.514322
write_formatter_31,synth_cells,4995
write_formatter_31,timed_endpoints,12273
write_formatter_31,wire_length_um,1.05119e+06
write_formatter_32,bench_bit_cell_rate,32
write_formatter_32,bench_window_end_ns,21427
write_formatter_32,bench_window_start_ns,8095
write_formatter_32,cell_area_um2,157891
write_formatter_32,core_area_um2,6.56315e+06
write_formatter_32,die_area_um2,6.61801e+06
write_formatter_32,excepted_endpoints,982
write_formatter_32,exceptions,29
write_formatter_32,hold_slack_ns,0.103873
write_formatter_32,max_delays_ns,6.5
write_formatter_32,period_ns,8
write_formatter_32,power_mw,73.4717
write_formatter_32,setup_slack_ns,0.261983
write_formatter_32,synth_cells,4977
write_formatter_32,timed_endpoints,12273
write_formatter_32,wire_length_um,1.05593e+06
write_formatter_40,bench_bit_cell_rate,32
write_formatter_40,bench_window_end_ns,21427
write_formatter_40,bench_window_start_ns,8095
write_formatter_40,cell_area_um2,164390
write_formatter_40,core_area_um2,8.51141e+06
write_formatter_40,die_area_um2,8.57897e+06
write_formatter_40,excepted_endpoints,982
write_formatter_40,exceptions,29
write_formatter_40,hold_slack_ns,0.104835
write_formatter_40,max_delays_ns,6.5
write_formatter_40,period_ns,8
write_formatter_40,power_mw,73.455
write_formatter_40,setup_slack_ns,0.476005
write_formatter_40,synth_cells,4977
write_formatter_40,timed_endpoints,12273
write_formatter_40,wire_length_um,1.3267e+06
write_formatter_50,bench_bit_cell_rate,32
write_formatter_50,bench_window_end_ns,21427
write_formatter_50,bench_window_start_ns,8095
write_formatter_50,cell_area_um2,177387
write_formatter_50,core_area_um2,8.58928e+06
write_formatter_50,die_area_um2,8.6399e+06
write_formatter_50,excepted_endpoints,982
write_formatter_50,exceptions,29
write_formatter_50,hold_slack_ns,0.103121
write_formatter_50,max_delays_ns,6.5
write_formatter_50,period_ns,8
write_formatter_50,power_mw,75.1907
write_formatter_50,setup_slack_ns,0.515515
write_formatter_50,synth_cells,4977
write_formatter_50,timed_endpoints,12273
write_formatter_50,wire_length_um,1.71082e+06
write_formatter_eco1,bench_bit_cell_rate,32
write_formatter_eco1,bench_window_end_ns,22822
write_formatter_eco1,bench_window_start_ns,8278
write_formatter_eco1,cell_area_um2,155585
write_formatter_eco1,core_area_um2,6.56315e+06
write_formatter_eco1,die_area_um2,6.61801e+06
write_formatter_eco1,excepted_endpoints,982
write_formatter_eco1,exceptions,29
write_formatter_eco1,hold_slack_ns,0.090714
write_formatter_eco1,max_delays_ns,7
write_formatter_eco1,period_ns,8
write_formatter_eco1,power_mw,80.2611
write_formatter_eco1,setup_slack_ns,0.268519
write_formatter_eco1,synth_cells,4819
write_formatter_eco1,timed_endpoints,12273
write_formatter_eco1,wire_length_um,1.12062e+06
write_formatter_low_power,bench_bit_cell_rate,32
write_formatter_low_power,bench_window_end_ns,22822
write_formatter_low_power,bench_window_start_ns,8278
write_formatter_low_power,cell_area_um2,156096
write_formatter_low_power,core_area_um2,6.56315e+06
write_formatter_low_power,die_area_um2,6.61801e+06
write_formatter_low_power,excepted_endpoints,982
write_formatter_low_power,exceptions,29
write_formatter_low_power,hold_slack_ns,0.096089
write_formatter_low_power,max_delays_ns,7
write_formatter_low_power,period_ns,8
write_formatter_low_power,power_mw,65.4803
write_formatter_low_power,setup_slack_ns,0.58753
write_formatter_low_power,synth_cells,4987
write_formatter_low_power,timed_endpoints,12273
write_formatter_low_power,wire_length_um,1.17991e+06
