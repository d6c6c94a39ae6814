name,figure,value
cws_partition,bench_pixels_per_kilocycle,1777.78
cws_partition,bench_steady_from_ns,9973
cws_partition,bench_steady_to_ns,21661.8
cws_partition,cell_area_um2,4863.26
cws_partition,core_area_um2,25875.4
cws_partition,die_area_um2,27321.8
cws_partition,excepted_endpoints,0
cws_partition,exceptions,2
cws_partition,hold_slack_ns,0.006824
cws_partition,period_ns,0.892
cws_partition,power_mw,52.7271
cws_partition,setup_slack_ns,0.019956
cws_partition,synth_cells,30316
cws_partition,timed_endpoints,18878
cws_partition,wire_length_um,324629
cws_top,bench_pixels_per_kilocycle,1777.78
cws_top,bench_steady_from_ns,9973
cws_top,bench_steady_to_ns,21661.8
cws_top,cell_area_um2,3308.81
cws_top,core_area_um2,153732
cws_top,die_area_um2,153792
cws_top,excepted_endpoints,11667
cws_top,exceptions,22
cws_top,hold_slack_ns,0.004705
cws_top,max_delays_ns,10.892
cws_top,period_ns,0.892
cws_top,power_mw,232.328
cws_top,setup_slack_ns,0.005208
cws_top,synth_cells,14893
cws_top,timed_endpoints,21060
cws_top,wire_length_um,363870
