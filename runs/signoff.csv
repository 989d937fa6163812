name,figure,value
okanogan_pgc,bench_bins_per_cycle,2
okanogan_pgc,bench_cycles,172741
okanogan_pgc,bench_latency_cycles,23
okanogan_pgc,cell_area_um2,873028
okanogan_pgc,core_area_um2,4.26238e+06
okanogan_pgc,die_area_um2,4.3559e+06
okanogan_pgc,excepted_endpoints,464
okanogan_pgc,exceptions,6
okanogan_pgc,hold_slack_ns,0.056464
okanogan_pgc,max_delays_ns,10
okanogan_pgc,period_ns,10
okanogan_pgc,power_mw,72.8812
okanogan_pgc,setup_slack_ns,0.323737
okanogan_pgc,synth_cells,91999
okanogan_pgc,timed_endpoints,20412
okanogan_pgc,wire_length_um,2.74978e+06
