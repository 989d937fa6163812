name,figure,value
okanogan_pgc,bench_bins_per_cycle,2
okanogan_pgc,bench_cycles,172741
okanogan_pgc,bench_latency_cycles,23
okanogan_pgc,cell_area_um2,960271
okanogan_pgc,core_area_um2,4.26238e+06
okanogan_pgc,die_area_um2,4.3559e+06
okanogan_pgc,excepted_endpoints,466
okanogan_pgc,exceptions,6
okanogan_pgc,hold_slack_ns,0.047854
okanogan_pgc,max_delays_ns,10
okanogan_pgc,period_ns,10
okanogan_pgc,power_mw,75.6002
okanogan_pgc,setup_slack_ns,0.253797
okanogan_pgc,synth_cells,102635
okanogan_pgc,timed_endpoints,21076
okanogan_pgc,wire_length_um,2.91533e+06
okanogan_pgc_eco,bench_bins_per_cycle,2
okanogan_pgc_eco,bench_cycles,172741
okanogan_pgc_eco,bench_latency_cycles,23
okanogan_pgc_eco,cell_area_um2,865467
okanogan_pgc_eco,core_area_um2,4.26238e+06
okanogan_pgc_eco,die_area_um2,4.3559e+06
okanogan_pgc_eco,excepted_endpoints,476
okanogan_pgc_eco,exceptions,6
okanogan_pgc_eco,hold_slack_ns,0.074327
okanogan_pgc_eco,max_delays_ns,10
okanogan_pgc_eco,period_ns,10
okanogan_pgc_eco,power_mw,73.1599
okanogan_pgc_eco,setup_slack_ns,0.484052
okanogan_pgc_eco,synth_cells,91081
okanogan_pgc_eco,timed_endpoints,20281
okanogan_pgc_eco,wire_length_um,2.66948e+06
okanogan_pgc_eco3,bench_bins_per_cycle,2
okanogan_pgc_eco3,bench_cycles,172741
okanogan_pgc_eco3,bench_latency_cycles,23
okanogan_pgc_eco3,cell_area_um2,865500
okanogan_pgc_eco3,core_area_um2,4.26238e+06
okanogan_pgc_eco3,die_area_um2,4.3559e+06
okanogan_pgc_eco3,excepted_endpoints,476
okanogan_pgc_eco3,exceptions,6
okanogan_pgc_eco3,hold_slack_ns,0.078116
okanogan_pgc_eco3,max_delays_ns,10
okanogan_pgc_eco3,period_ns,10
okanogan_pgc_eco3,power_mw,73.1595
okanogan_pgc_eco3,setup_slack_ns,0.482074
okanogan_pgc_eco3,synth_cells,90976
okanogan_pgc_eco3,timed_endpoints,20281
okanogan_pgc_eco3,wire_length_um,2.66981e+06
okanogan_pgc_eco4,bench_bins_per_cycle,2
okanogan_pgc_eco4,bench_cycles,172741
okanogan_pgc_eco4,bench_latency_cycles,23
okanogan_pgc_eco4,cell_area_um2,869132
okanogan_pgc_eco4,core_area_um2,4.26238e+06
okanogan_pgc_eco4,die_area_um2,4.3559e+06
okanogan_pgc_eco4,excepted_endpoints,476
okanogan_pgc_eco4,exceptions,6
okanogan_pgc_eco4,hold_slack_ns,0.077098
okanogan_pgc_eco4,max_delays_ns,10
okanogan_pgc_eco4,period_ns,10
okanogan_pgc_eco4,power_mw,73.2112
okanogan_pgc_eco4,setup_slack_ns,0.353706
okanogan_pgc_eco4,synth_cells,91168
okanogan_pgc_eco4,timed_endpoints,20441
okanogan_pgc_eco4,wire_length_um,2.71055e+06
