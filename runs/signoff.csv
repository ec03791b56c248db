name,figure,value
luma_inter,bench_hit_latency_cycles,23
luma_inter,bench_list_cycles,30
luma_inter,cell_area_um2,705972
luma_inter,core_area_um2,6.27433e+06
luma_inter,die_area_um2,6.32928e+06
luma_inter,excepted_endpoints,2640
luma_inter,exceptions,16
luma_inter,hold_slack_ns,0.090347
luma_inter,max_delays_ns,12.5
luma_inter,period_ns,12.5
luma_inter,power_mw,87.1112
luma_inter,setup_slack_ns,1.42219
luma_inter,synth_cells,43576
luma_inter,timed_endpoints,56689
luma_inter,wire_length_um,4.44386e+06
luma_inter_90,bench_hit_latency_cycles,23
luma_inter_90,bench_list_cycles,30
luma_inter_90,cell_area_um2,705972
luma_inter_90,core_area_um2,6.27433e+06
luma_inter_90,die_area_um2,6.32928e+06
luma_inter_90,excepted_endpoints,2640
luma_inter_90,exceptions,16
luma_inter_90,hold_slack_ns,0.090347
luma_inter_90,max_delays_ns,11.111
luma_inter_90,period_ns,11.111
luma_inter_90,power_mw,96.3359
luma_inter_90,setup_slack_ns,0.100072
luma_inter_90,synth_cells,43576
luma_inter_90,timed_endpoints,56689
luma_inter_90,wire_length_um,4.44386e+06
luma_inter_eco,bench_hit_latency_cycles,23
luma_inter_eco,bench_list_cycles,30
luma_inter_eco,cell_area_um2,706880
luma_inter_eco,core_area_um2,6.27433e+06
luma_inter_eco,die_area_um2,6.32928e+06
luma_inter_eco,eco_cells,126
luma_inter_eco,excepted_endpoints,2640
luma_inter_eco,exceptions,16
luma_inter_eco,hold_slack_ns,0.090347
luma_inter_eco,max_delays_ns,12.5
luma_inter_eco,period_ns,12.5
luma_inter_eco,power_mw,85.6792
luma_inter_eco,setup_slack_ns,1.02713
luma_inter_eco,synth_cells,43367
luma_inter_eco,timed_endpoints,56689
luma_inter_eco,wire_length_um,4.46712e+06
luma_inter_eco_90,bench_hit_latency_cycles,23
luma_inter_eco_90,bench_list_cycles,30
luma_inter_eco_90,cell_area_um2,706880
luma_inter_eco_90,core_area_um2,6.27433e+06
luma_inter_eco_90,die_area_um2,6.32928e+06
luma_inter_eco_90,eco_cells,126
luma_inter_eco_90,excepted_endpoints,2640
luma_inter_eco_90,exceptions,16
luma_inter_eco_90,hold_slack_ns,0.090347
luma_inter_eco_90,max_delays_ns,11.111
luma_inter_eco_90,period_ns,11.111
luma_inter_eco_90,power_mw,97.2808
luma_inter_eco_90,setup_slack_ns,-0.361865
luma_inter_eco_90,synth_cells,43367
luma_inter_eco_90,timed_endpoints,56689
luma_inter_eco_90,wire_length_um,4.46712e+06
