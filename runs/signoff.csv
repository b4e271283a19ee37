name,figure,value
briar_vrc,bench_line_cycles,2048
briar_vrc,cell_area_um2,651923
briar_vrc,core_area_um2,2.59363e+06
briar_vrc,die_area_um2,5.66016e+06
briar_vrc,excepted_endpoints,18654
briar_vrc,exceptions,35
briar_vrc,hold_slack_ns,0.02111
briar_vrc,max_delays_ns,8.695
briar_vrc,multicycles,3
briar_vrc,period_ns,8.695
briar_vrc,power_mw,24.9385
briar_vrc,setup_slack_ns,0.20721
briar_vrc,synth_cells,31676
briar_vrc,timed_endpoints,42199
briar_vrc,wire_length_um,2.07166e+06
