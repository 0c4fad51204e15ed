name,figure,value
aff_quad,bench_event_latency_cycles,6
aff_quad,bench_events_per_kcycle,1000
aff_quad,bench_single_bank_events_per_kcycle,500
aff_quad,cell_area_um2,5445.99
aff_quad,core_area_um2,30215.9
aff_quad,die_area_um2,30987.5
aff_quad,excepted_endpoints,0
aff_quad,exceptions,4
aff_quad,hold_slack_ns,0.006532
aff_quad,period_ns,1
aff_quad,power_mw,59.9973
aff_quad,setup_slack_ns,0.001774
aff_quad,synth_cells,30012
aff_quad,timed_endpoints,28718
aff_quad,wire_length_um,436129
aff_quad_b0,bench_event_latency_cycles,6
aff_quad_b0,bench_events_per_kcycle,1000
aff_quad_b0,bench_single_bank_events_per_kcycle,500
aff_quad_b0,cell_area_um2,5445.99
aff_quad_b0,core_area_um2,30215.9
aff_quad_b0,die_area_um2,30987.5
aff_quad_b0,excepted_endpoints,0
aff_quad_b0,exceptions,4
aff_quad_b0,hold_slack_ns,0.006535
aff_quad_b0,period_ns,1
aff_quad_b0,power_mw,60.0048
aff_quad_b0,setup_slack_ns,0.001739
aff_quad_b0,synth_cells,30013
aff_quad_b0,timed_endpoints,28718
aff_quad_b0,wire_length_um,436237
aff_top,bench_event_latency_cycles,7
aff_top,bench_events_per_kcycle,1000
aff_top,bench_passthrough_latency_cycles,2
aff_top,bench_single_bank_events_per_kcycle,500
aff_top,cell_area_um2,5278.83
aff_top,core_area_um2,159970
aff_top,die_area_um2,160690
aff_top,excepted_endpoints,9676
aff_top,exceptions,14
aff_top,hold_slack_ns,0.002372
aff_top,max_delays_ns,3
aff_top,period_ns,1
aff_top,power_mw,274.94
aff_top,setup_slack_ns,0.005112
aff_top,synth_cells,29716
aff_top,timed_endpoints,22861
aff_top,wire_length_um,463545
aff_top_b0,bench_event_latency_cycles,7
aff_top_b0,bench_events_per_kcycle,1000
aff_top_b0,bench_passthrough_latency_cycles,2
aff_top_b0,bench_single_bank_events_per_kcycle,500
aff_top_b0,cell_area_um2,5278.83
aff_top_b0,core_area_um2,159970
aff_top_b0,die_area_um2,160690
aff_top_b0,excepted_endpoints,9678
aff_top_b0,exceptions,14
aff_top_b0,hold_slack_ns,0.002384
aff_top_b0,max_delays_ns,3
aff_top_b0,period_ns,1
aff_top_b0,power_mw,274.971
aff_top_b0,setup_slack_ns,0.005195
aff_top_b0,synth_cells,29758
aff_top_b0,timed_endpoints,22863
aff_top_b0,wire_length_um,464148
