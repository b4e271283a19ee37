name,figure,value
briar_vrc,bench_line_cycles,2048
briar_vrc,cell_area_um2,646799
briar_vrc,core_area_um2,2.59363e+06
briar_vrc,die_area_um2,5.66016e+06
briar_vrc,excepted_endpoints,18696
briar_vrc,exceptions,35
briar_vrc,hold_slack_ns,0.046235
briar_vrc,max_delays_ns,8.695
briar_vrc,multicycles,3
briar_vrc,period_ns,8.695
briar_vrc,power_mw,24.6683
briar_vrc,setup_slack_ns,0.188161
briar_vrc,synth_cells,31676
briar_vrc,timed_endpoints,42220
briar_vrc,wire_length_um,2.06616e+06
