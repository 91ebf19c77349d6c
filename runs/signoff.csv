name,figure,value
fru,bench_cycles,15054
fru,bench_latency_cycles,7
fru,bench_throughput_pct,100
fru,cell_area_um2,15447.2
fru,core_area_um2,64562.6
fru,die_area_um2,65676.5
fru,excepted_endpoints,0
fru,exceptions,2
fru,hold_slack_ns,0.001473
fru,period_ns,0.64
fru,power_mw,352.532
fru,setup_slack_ns,0.009069
fru,synth_cells,75816
fru,timed_endpoints,100680
fru,wire_length_um,1.04138e+06
fru_eco,bench_cycles,15054
fru_eco,bench_latency_cycles,7
fru_eco,bench_throughput_pct,100
fru_eco,cell_area_um2,15719
fru_eco,core_area_um2,64562.6
fru_eco,die_area_um2,65676.5
fru_eco,eco_cells_added,2381
fru_eco,eco_registers_added,64
fru_eco,excepted_endpoints,0
fru_eco,exceptions,2
fru_eco,hold_slack_ns,0.00181
fru_eco,period_ns,0.64
fru_eco,power_mw,353.57
fru_eco,setup_slack_ns,0.007415
fru_eco,synth_cells,76640
fru_eco,timed_endpoints,100936
fru_eco,wire_length_um,1.11141e+06
fru_eco2,bench_cycles,15054
fru_eco2,bench_latency_cycles,7
fru_eco2,bench_throughput_pct,100
fru_eco2,cell_area_um2,15719
fru_eco2,core_area_um2,64562.6
fru_eco2,die_area_um2,65676.5
fru_eco2,eco2_cells_added,0
fru_eco2,eco2_registers_added,0
fru_eco2,excepted_endpoints,0
fru_eco2,exceptions,2
fru_eco2,hold_slack_ns,0.00181
fru_eco2,period_ns,0.64
fru_eco2,power_mw,353.594
fru_eco2,setup_slack_ns,0.000955
fru_eco2,synth_cells,76955
fru_eco2,timed_endpoints,100936
fru_eco2,wire_length_um,1.1124e+06
fru_lp,bench_cycles,15150
fru_lp,bench_latency_cycles,7
fru_lp,bench_throughput_pct,100
fru_lp,cell_area_um2,16867.5
fru_lp,core_area_um2,64562.6
fru_lp,die_area_um2,65676.5
fru_lp,excepted_endpoints,0
fru_lp,exceptions,1
fru_lp,hold_slack_ns,0.003483
fru_lp,period_ns,0.64
fru_lp,power_mw,205.201
fru_lp,setup_slack_ns,0.024348
fru_lp,synth_cells,84866
fru_lp,timed_endpoints,132926
fru_lp,wire_length_um,1.12011e+06
