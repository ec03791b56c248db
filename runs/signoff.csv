name,figure,value
luma_inter,bench_hit_latency_cycles,23
luma_inter,bench_list_cycles,30
luma_inter,cell_area_um2,779794
luma_inter,core_area_um2,6.27433e+06
luma_inter,die_area_um2,6.32928e+06
luma_inter,excepted_endpoints,2624
luma_inter,exceptions,16
luma_inter,hold_slack_ns,0.119122
luma_inter,max_delays_ns,12.5
luma_inter,period_ns,12.5
luma_inter,power_mw,85.709
luma_inter,setup_slack_ns,0.36335
luma_inter,synth_cells,45953
luma_inter,timed_endpoints,66363
luma_inter,wire_length_um,4.73654e+06
luma_inter_eco,bench_hit_latency_cycles,23
luma_inter_eco,bench_list_cycles,30
luma_inter_eco,cell_area_um2,781249
luma_inter_eco,core_area_um2,6.27433e+06
luma_inter_eco,die_area_um2,6.32928e+06
luma_inter_eco,eco_cells,163
luma_inter_eco,excepted_endpoints,2624
luma_inter_eco,exceptions,16
luma_inter_eco,hold_slack_ns,0.119122
luma_inter_eco,max_delays_ns,12.5
luma_inter_eco,period_ns,12.5
luma_inter_eco,power_mw,85.4636
luma_inter_eco,setup_slack_ns,0.120357
luma_inter_eco,synth_cells,46001
luma_inter_eco,timed_endpoints,66363
luma_inter_eco,wire_length_um,4.7471e+06
