name,figure,value
zrtr_link,bench_stream_rate_min,875
zrtr_link,bench_uncontended_latency_max,18
zrtr_link,cell_area_um2,387579
zrtr_link,core_area_um2,1.01248e+06
zrtr_link,die_area_um2,1.02593e+06
zrtr_link,excepted_endpoints,550
zrtr_link,exceptions,7
zrtr_link,hold_slack_ns,0.032965
zrtr_link,period_ns,7.14288
zrtr_link,power_mw,34.8337
zrtr_link,setup_slack_ns,0.130693
zrtr_link,synth_cells,18731
zrtr_link,timed_endpoints,15024
zrtr_link,wire_length_um,1.31531e+06
zrtr_top,bench_stream_rate_min,875
zrtr_top,bench_uncontended_latency_max,18
zrtr_top,cell_area_um2,319852
zrtr_top,core_area_um2,5.52884e+06
zrtr_top,die_area_um2,5.568e+06
zrtr_top,excepted_endpoints,872
zrtr_top,exceptions,11
zrtr_top,hold_slack_ns,0.068032
zrtr_top,max_delays_ns,7.1429
zrtr_top,period_ns,7.14288
zrtr_top,power_mw,160.651
zrtr_top,setup_slack_ns,0.096734
zrtr_top,synth_cells,16523
zrtr_top,timed_endpoints,11038
zrtr_top,wire_length_um,2.31482e+06
