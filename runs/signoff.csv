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
