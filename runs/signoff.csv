name,figure,value
squilla_wbx,bench_read_latency_cycles,5
squilla_wbx,bench_reads_per_cycle,10
squilla_wbx,bench_results_per_cycle,8
squilla_wbx,bench_write_to_read_cycles,0
squilla_wbx,cell_area_um2,3913.71
squilla_wbx,core_area_um2,124478
squilla_wbx,die_area_um2,127735
squilla_wbx,excepted_endpoints,1614
squilla_wbx,exceptions,9
squilla_wbx,hold_slack_ns,0.005152
squilla_wbx,max_delays_ns,8.111
squilla_wbx,period_ns,1.111
squilla_wbx,power_mw,100.366
squilla_wbx,setup_slack_ns,0.008318
squilla_wbx,synth_cells,18650
squilla_wbx,timed_endpoints,45697
squilla_wbx,wire_length_um,940424
squilla_wbx_eco1,bench_read_latency_cycles,5
squilla_wbx_eco1,bench_reads_per_cycle,10
squilla_wbx_eco1,bench_results_per_cycle,8
squilla_wbx_eco1,bench_write_to_read_cycles,0
squilla_wbx_eco1,cell_area_um2,3920.66
squilla_wbx_eco1,core_area_um2,124478
squilla_wbx_eco1,die_area_um2,127735
squilla_wbx_eco1,excepted_endpoints,1614
squilla_wbx_eco1,exceptions,9
squilla_wbx_eco1,hold_slack_ns,0.006045
squilla_wbx_eco1,max_delays_ns,8.111
squilla_wbx_eco1,period_ns,1.111
squilla_wbx_eco1,power_mw,100.519
squilla_wbx_eco1,setup_slack_ns,0.039647
squilla_wbx_eco1,synth_cells,18645
squilla_wbx_eco1,timed_endpoints,45645
squilla_wbx_eco1,wire_length_um,946107
wbx_bank_group,bench_read_latency_cycles,5
wbx_bank_group,bench_reads_per_cycle,10
wbx_bank_group,bench_results_per_cycle,8
wbx_bank_group,bench_write_to_read_cycles,0
wbx_bank_group,cell_area_um2,3542.74
wbx_bank_group,core_area_um2,7250.34
wbx_bank_group,die_area_um2,7446.88
wbx_bank_group,excepted_endpoints,0
wbx_bank_group,exceptions,6
wbx_bank_group,hold_slack_ns,0.00994
wbx_bank_group,period_ns,1.111
wbx_bank_group,power_mw,16.2918
wbx_bank_group,setup_slack_ns,0.010745
wbx_bank_group,synth_cells,19195
wbx_bank_group,timed_endpoints,31148
wbx_bank_group,wire_length_um,195922
