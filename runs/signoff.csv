name,figure,value
bpu_part-base,bench_blocks_per_kcycle,1000
bpu_part-base,bench_workload_end_ns,2052.1
bpu_part-base,bench_workload_start_ns,876.1
bpu_part-base,cell_area_um2,1609.91
bpu_part-base,core_area_um2,9644.67
bpu_part-base,die_area_um2,9876.09
bpu_part-base,excepted_endpoints,2660
bpu_part-base,exceptions,3
bpu_part-base,hold_slack_ns,0.008869
bpu_part-base,max_delays_ns,11.176
bpu_part-base,period_ns,1.176
bpu_part-base,power_mw,76.4582
bpu_part-base,setup_slack_ns,0.022676
bpu_part-base,synth_cells,8936
bpu_part-base,timed_endpoints,10986
bpu_part-base,wire_length_um,95841.2
bpu_part-final,bench_blocks_per_kcycle,1000
bpu_part-final,bench_workload_end_ns,2052.1
bpu_part-final,bench_workload_start_ns,876.1
bpu_part-final,cell_area_um2,1995.42
bpu_part-final,core_area_um2,9644.67
bpu_part-final,die_area_um2,9876.09
bpu_part-final,excepted_endpoints,2668
bpu_part-final,exceptions,3
bpu_part-final,hold_slack_ns,0.012038
bpu_part-final,max_delays_ns,11.176
bpu_part-final,period_ns,1.176
bpu_part-final,power_mw,77.1292
bpu_part-final,setup_slack_ns,0.016861
bpu_part-final,synth_cells,10957
bpu_part-final,timed_endpoints,13055
bpu_part-final,wire_length_um,111989
bpu_top-alloc_disable-base,bench_blocks_per_kcycle,1000
bpu_top-alloc_disable-base,bench_workload_end_ns,2052.1
bpu_top-alloc_disable-base,bench_workload_start_ns,876.1
bpu_top-alloc_disable-base,cell_area_um2,3608.89
bpu_top-alloc_disable-base,core_area_um2,13621.3
bpu_top-alloc_disable-base,die_area_um2,57767.6
bpu_top-alloc_disable-base,excepted_endpoints,1050
bpu_top-alloc_disable-base,exceptions,7
bpu_top-alloc_disable-base,hold_slack_ns,0.012066
bpu_top-alloc_disable-base,max_delays_ns,28.352
bpu_top-alloc_disable-base,period_ns,1.176
bpu_top-alloc_disable-base,power_mw,344.161
bpu_top-alloc_disable-base,setup_slack_ns,0.062789
bpu_top-alloc_disable-base,synth_cells,16645
bpu_top-alloc_disable-base,timed_endpoints,14590
bpu_top-alloc_disable-base,wire_length_um,301575
bpu_top-alloc_disable-final,bench_blocks_per_kcycle,1000
bpu_top-alloc_disable-final,bench_workload_end_ns,2052.1
bpu_top-alloc_disable-final,bench_workload_start_ns,876.1
bpu_top-alloc_disable-final,cell_area_um2,3594.61
bpu_top-alloc_disable-final,core_area_um2,13621.3
bpu_top-alloc_disable-final,die_area_um2,57767.6
bpu_top-alloc_disable-final,excepted_endpoints,1050
bpu_top-alloc_disable-final,exceptions,7
bpu_top-alloc_disable-final,hold_slack_ns,0.012126
bpu_top-alloc_disable-final,max_delays_ns,28.352
bpu_top-alloc_disable-final,period_ns,1.176
bpu_top-alloc_disable-final,power_mw,346.645
bpu_top-alloc_disable-final,setup_slack_ns,0.048162
bpu_top-alloc_disable-final,synth_cells,16619
bpu_top-alloc_disable-final,timed_endpoints,14590
bpu_top-alloc_disable-final,wire_length_um,301690
bpu_top-base,bench_blocks_per_kcycle,1000
bpu_top-base,bench_workload_end_ns,2052.1
bpu_top-base,bench_workload_start_ns,876.1
bpu_top-base,cell_area_um2,3608.89
bpu_top-base,core_area_um2,13621.3
bpu_top-base,die_area_um2,57767.6
bpu_top-base,excepted_endpoints,1046
bpu_top-base,exceptions,7
bpu_top-base,hold_slack_ns,0.012066
bpu_top-base,max_delays_ns,28.352
bpu_top-base,period_ns,1.176
bpu_top-base,power_mw,344.161
bpu_top-base,setup_slack_ns,0.06281
bpu_top-base,synth_cells,16890
bpu_top-base,timed_endpoints,14585
bpu_top-base,wire_length_um,301413
bpu_top-final,bench_blocks_per_kcycle,1000
bpu_top-final,bench_workload_end_ns,2052.1
bpu_top-final,bench_workload_start_ns,876.1
bpu_top-final,cell_area_um2,3594.61
bpu_top-final,core_area_um2,13621.3
bpu_top-final,die_area_um2,57767.6
bpu_top-final,excepted_endpoints,1046
bpu_top-final,exceptions,7
bpu_top-final,hold_slack_ns,0.012126
bpu_top-final,max_delays_ns,28.352
bpu_top-final,period_ns,1.176
bpu_top-final,power_mw,346.644
bpu_top-final,setup_slack_ns,0.047763
bpu_top-final,synth_cells,16650
bpu_top-final,timed_endpoints,14585
bpu_top-final,wire_length_um,301550
bpu_top-port_reset-base,bench_blocks_per_kcycle,1000
bpu_top-port_reset-base,bench_workload_end_ns,2052.1
bpu_top-port_reset-base,bench_workload_start_ns,876.1
bpu_top-port_reset-base,cell_area_um2,3608.89
bpu_top-port_reset-base,core_area_um2,13621.3
bpu_top-port_reset-base,die_area_um2,57767.6
bpu_top-port_reset-base,excepted_endpoints,1054
bpu_top-port_reset-base,exceptions,7
bpu_top-port_reset-base,hold_slack_ns,0.012066
bpu_top-port_reset-base,max_delays_ns,28.352
bpu_top-port_reset-base,period_ns,1.176
bpu_top-port_reset-base,power_mw,344.161
bpu_top-port_reset-base,setup_slack_ns,0.062655
bpu_top-port_reset-base,synth_cells,16655
bpu_top-port_reset-base,timed_endpoints,14600
bpu_top-port_reset-base,wire_length_um,301791
bpu_top-port_reset-final,bench_blocks_per_kcycle,1000
bpu_top-port_reset-final,bench_workload_end_ns,2052.1
bpu_top-port_reset-final,bench_workload_start_ns,876.1
bpu_top-port_reset-final,cell_area_um2,3594.61
bpu_top-port_reset-final,core_area_um2,13621.3
bpu_top-port_reset-final,die_area_um2,57767.6
bpu_top-port_reset-final,excepted_endpoints,1054
bpu_top-port_reset-final,exceptions,7
bpu_top-port_reset-final,hold_slack_ns,0.012126
bpu_top-port_reset-final,max_delays_ns,28.352
bpu_top-port_reset-final,period_ns,1.176
bpu_top-port_reset-final,power_mw,346.645
bpu_top-port_reset-final,setup_slack_ns,0.047973
bpu_top-port_reset-final,synth_cells,16854
bpu_top-port_reset-final,timed_endpoints,14600
bpu_top-port_reset-final,wire_length_um,301907
