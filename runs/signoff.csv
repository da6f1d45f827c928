name,figure,value
hpu_base,bench_cycles,8616
hpu_base,bench_increments_per_cycle,4
hpu_base,cell_area_um2,498779
hpu_base,core_area_um2,2.35704e+06
hpu_base,die_area_um2,2.42634e+06
hpu_base,excepted_endpoints,216
hpu_base,exceptions,21
hpu_base,hold_slack_ns,0.090956
hpu_base,max_delays_ns,18.333
hpu_base,period_ns,8.333
hpu_base,power_mw,75.4275
hpu_base,setup_slack_ns,1.01178
hpu_base,synth_cells,21717
hpu_base,timed_endpoints,20546
hpu_base,wire_length_um,1.7321e+06
hpu_base_eco1,bench_cycles,8616
hpu_base_eco1,bench_increments_per_cycle,4
hpu_base_eco1,cell_area_um2,500270
hpu_base_eco1,core_area_um2,2.35704e+06
hpu_base_eco1,die_area_um2,2.42634e+06
hpu_base_eco1,excepted_endpoints,216
hpu_base_eco1,exceptions,21
hpu_base_eco1,hold_slack_ns,0.091099
hpu_base_eco1,max_delays_ns,18.333
hpu_base_eco1,period_ns,8.333
hpu_base_eco1,power_mw,75.5112
hpu_base_eco1,setup_slack_ns,1.00995
hpu_base_eco1,synth_cells,22150
hpu_base_eco1,timed_endpoints,20586
hpu_base_eco1,wire_length_um,1.74661e+06
hpu_final,bench_cycles,8616
hpu_final,bench_increments_per_cycle,4
hpu_final,cell_area_um2,599472
hpu_final,core_area_um2,2.35704e+06
hpu_final,die_area_um2,2.42634e+06
hpu_final,excepted_endpoints,216
hpu_final,exceptions,21
hpu_final,hold_slack_ns,0.114298
hpu_final,max_delays_ns,18.333
hpu_final,period_ns,8.333
hpu_final,power_mw,78.7696
hpu_final,setup_slack_ns,0.385723
hpu_final,synth_cells,29158
hpu_final,timed_endpoints,22370
hpu_final,wire_length_um,2.04386e+06
hpu_final_eco1,bench_cycles,8616
hpu_final_eco1,bench_increments_per_cycle,4
hpu_final_eco1,cell_area_um2,600748
hpu_final_eco1,core_area_um2,2.35704e+06
hpu_final_eco1,die_area_um2,2.42634e+06
hpu_final_eco1,excepted_endpoints,216
hpu_final_eco1,exceptions,21
hpu_final_eco1,hold_slack_ns,0.116641
hpu_final_eco1,max_delays_ns,18.333
hpu_final_eco1,period_ns,8.333
hpu_final_eco1,power_mw,78.873
hpu_final_eco1,setup_slack_ns,0.403067
hpu_final_eco1,synth_cells,29151
hpu_final_eco1,timed_endpoints,22410
hpu_final_eco1,wire_length_um,2.06143e+06
