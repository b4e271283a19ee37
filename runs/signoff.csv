name,figure,value
briar_vrc,bench_line_cycles,2048
briar_vrc,cell_area_um2,666048
briar_vrc,core_area_um2,2.59363e+06
briar_vrc,die_area_um2,5.66016e+06
briar_vrc,excepted_endpoints,18818
briar_vrc,exceptions,35
briar_vrc,hold_slack_ns,0.050482
briar_vrc,max_delays_ns,8.695
briar_vrc,multicycles,3
briar_vrc,period_ns,8.695
briar_vrc,power_mw,25.0929
briar_vrc,setup_slack_ns,0.24169
briar_vrc,synth_cells,31680
briar_vrc,timed_endpoints,42289
briar_vrc,wire_length_um,2.07482e+06
