name,figure,value
hpu_base,bench_cycles,8616
hpu_base,bench_increments_per_cycle,4
hpu_base,cell_area_um2,508631
hpu_base,core_area_um2,2.35704e+06
hpu_base,die_area_um2,2.42634e+06
hpu_base,excepted_endpoints,216
hpu_base,exceptions,21
hpu_base,hold_slack_ns,0.099161
hpu_base,max_delays_ns,18.333
hpu_base,period_ns,8.333
hpu_base,power_mw,75.8444
hpu_base,setup_slack_ns,0.995184
hpu_base,synth_cells,21717
hpu_base,timed_endpoints,20546
hpu_base,wire_length_um,1.74613e+06
hpu_base_eco1,bench_cycles,8616
hpu_base_eco1,bench_increments_per_cycle,4
hpu_base_eco1,cell_area_um2,510006
hpu_base_eco1,core_area_um2,2.35704e+06
hpu_base_eco1,die_area_um2,2.42634e+06
hpu_base_eco1,excepted_endpoints,216
hpu_base_eco1,exceptions,21
hpu_base_eco1,hold_slack_ns,0.097086
hpu_base_eco1,max_delays_ns,18.333
hpu_base_eco1,period_ns,8.333
hpu_base_eco1,power_mw,75.9367
hpu_base_eco1,setup_slack_ns,0.870411
hpu_base_eco1,synth_cells,22150
hpu_base_eco1,timed_endpoints,20586
hpu_base_eco1,wire_length_um,1.75948e+06
hpu_base_eco2,bench_cycles,8616
hpu_base_eco2,bench_increments_per_cycle,4
hpu_base_eco2,cell_area_um2,510006
hpu_base_eco2,core_area_um2,2.35704e+06
hpu_base_eco2,die_area_um2,2.42634e+06
hpu_base_eco2,excepted_endpoints,216
hpu_base_eco2,exceptions,21
hpu_base_eco2,hold_slack_ns,0.097086
hpu_base_eco2,max_delays_ns,18.333
hpu_base_eco2,period_ns,8.333
hpu_base_eco2,power_mw,75.9376
hpu_base_eco2,setup_slack_ns,0.870411
hpu_base_eco2,synth_cells,21692
hpu_base_eco2,timed_endpoints,20586
hpu_base_eco2,wire_length_um,1.75987e+06
hpu_final,bench_cycles,8616
hpu_final,bench_increments_per_cycle,4
hpu_final,cell_area_um2,599761
hpu_final,core_area_um2,2.35704e+06
hpu_final,die_area_um2,2.42634e+06
hpu_final,excepted_endpoints,216
hpu_final,exceptions,21
hpu_final,hold_slack_ns,0.087994
hpu_final,max_delays_ns,18.333
hpu_final,period_ns,8.333
hpu_final,power_mw,64.1722
hpu_final,setup_slack_ns,0.853849
hpu_final,synth_cells,26887
hpu_final,timed_endpoints,22436
hpu_final,wire_length_um,2.02228e+06
hpu_final_140,bench_cycles,8616
hpu_final_140,bench_increments_per_cycle,4
hpu_final_140,cell_area_um2,601768
hpu_final_140,core_area_um2,2.35704e+06
hpu_final_140,die_area_um2,2.42634e+06
hpu_final_140,energy_per_cycle_pj,536.739
hpu_final_140,excepted_endpoints,216
hpu_final_140,exceptions,21
hpu_final_140,hold_slack_ns,0.075488
hpu_final_140,max_delays_ns,17.142
hpu_final_140,period_ns,7.142
hpu_final_140,power_mw,75.1434
hpu_final_140,setup_slack_ns,0.354218
hpu_final_140,synth_cells,26802
hpu_final_140,timed_endpoints,22476
hpu_final_140,wire_length_um,2.04126e+06
hpu_final_eco1,bench_cycles,8616
hpu_final_eco1,bench_increments_per_cycle,4
hpu_final_eco1,cell_area_um2,601452
hpu_final_eco1,core_area_um2,2.35704e+06
hpu_final_eco1,die_area_um2,2.42634e+06
hpu_final_eco1,excepted_endpoints,216
hpu_final_eco1,exceptions,21
hpu_final_eco1,hold_slack_ns,0.089296
hpu_final_eco1,max_delays_ns,18.333
hpu_final_eco1,period_ns,8.333
hpu_final_eco1,power_mw,64.2942
hpu_final_eco1,setup_slack_ns,0.849186
hpu_final_eco1,synth_cells,26625
hpu_final_eco1,timed_endpoints,22476
hpu_final_eco1,wire_length_um,2.04569e+06
hpu_final_eco2,bench_cycles,8616
hpu_final_eco2,bench_increments_per_cycle,4
hpu_final_eco2,cell_area_um2,601452
hpu_final_eco2,core_area_um2,2.35704e+06
hpu_final_eco2,die_area_um2,2.42634e+06
hpu_final_eco2,excepted_endpoints,216
hpu_final_eco2,exceptions,21
hpu_final_eco2,hold_slack_ns,0.089295
hpu_final_eco2,max_delays_ns,18.333
hpu_final_eco2,period_ns,8.333
hpu_final_eco2,power_mw,64.2943
hpu_final_eco2,setup_slack_ns,0.849114
hpu_final_eco2,synth_cells,26594
hpu_final_eco2,timed_endpoints,22476
hpu_final_eco2,wire_length_um,2.04702e+06
