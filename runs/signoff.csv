name,figure,value
luma_inter,bench_hit_latency_cycles,23
luma_inter,bench_list_cycles,30
luma_inter,cell_area_um2,799522
luma_inter,core_area_um2,6.27433e+06
luma_inter,die_area_um2,6.32928e+06
luma_inter,excepted_endpoints,2556
luma_inter,exceptions,16
luma_inter,hold_slack_ns,0.096764
luma_inter,max_delays_ns,12.5
luma_inter,period_ns,12.5
luma_inter,power_mw,127.713
luma_inter,setup_slack_ns,0.685238
luma_inter,synth_cells,44230
luma_inter,timed_endpoints,72141
luma_inter,wire_length_um,4.64608e+06
