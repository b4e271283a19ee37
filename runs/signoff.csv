name,figure,value
briar_vrc,bench_line_cycles,2048
briar_vrc,cell_area_um2,666077
briar_vrc,core_area_um2,2.59363e+06
briar_vrc,die_area_um2,5.66016e+06
briar_vrc,excepted_endpoints,18792
briar_vrc,exceptions,35
briar_vrc,hold_slack_ns,0.052065
briar_vrc,max_delays_ns,8.695
briar_vrc,multicycles,3
briar_vrc,period_ns,8.695
briar_vrc,power_mw,25.1067
briar_vrc,setup_slack_ns,0.082518
briar_vrc,synth_cells,31680
briar_vrc,timed_endpoints,42276
briar_vrc,wire_length_um,2.09799e+06
