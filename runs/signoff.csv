name,figure,value
cws_partition,bench_pixels_per_kilocycle,1777.78
cws_partition,bench_steady_from_ns,9972.1
cws_partition,bench_steady_to_ns,21660.9
cws_partition,cell_area_um2,4859.03
cws_partition,core_area_um2,25875.4
cws_partition,die_area_um2,27321.8
cws_partition,excepted_endpoints,0
cws_partition,exceptions,2
cws_partition,hold_slack_ns,-0.003058
cws_partition,period_ns,0.892
cws_partition,power_mw,52.7105
cws_partition,setup_slack_ns,0.019285
cws_partition,synth_cells,30316
cws_partition,timed_endpoints,18878
cws_partition,wire_length_um,324583
