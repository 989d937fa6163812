name,figure,value
okanogan_pgc,bench_bins_per_cycle,2
okanogan_pgc,bench_cycles,172741
okanogan_pgc,bench_latency_cycles,23
okanogan_pgc,cell_area_um2,959571
okanogan_pgc,core_area_um2,4.26238e+06
okanogan_pgc,die_area_um2,4.3559e+06
okanogan_pgc,excepted_endpoints,806
okanogan_pgc,exceptions,9
okanogan_pgc,hold_slack_ns,0.069257
okanogan_pgc,max_delays_ns,24.2
okanogan_pgc,period_ns,10
okanogan_pgc,power_mw,67.9468
okanogan_pgc,setup_slack_ns,0
okanogan_pgc,synth_cells,101896
okanogan_pgc,timed_endpoints,21536
okanogan_pgc,wire_length_um,2.90861e+06
