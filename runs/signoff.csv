name,figure,value
becrux_tme,bench_first_row_latency_cycles,6
becrux_tme,bench_full_window_scan_cycles,259
becrux_tme,bench_matches_per_kcycle,435
becrux_tme,cell_area_um2,13700.1
becrux_tme,core_area_um2,84088.4
becrux_tme,die_area_um2,84715.9
becrux_tme,excepted_endpoints,92
becrux_tme,exceptions,10
becrux_tme,hold_slack_ns,0.00524
becrux_tme,max_delays_ns,1.176
becrux_tme,period_ns,1.176
becrux_tme,power_mw,92.3403
becrux_tme,setup_slack_ns,0.006678
becrux_tme,synth_cells,79934
becrux_tme,timed_endpoints,64024
becrux_tme,wire_length_um,912008
becrux_tme_b0,bench_first_row_latency_cycles,6
becrux_tme_b0,bench_full_window_scan_cycles,259
becrux_tme_b0,bench_matches_per_kcycle,435
becrux_tme_b0,cell_area_um2,13951.7
becrux_tme_b0,core_area_um2,84088.4
becrux_tme_b0,die_area_um2,84715.9
becrux_tme_b0,excepted_endpoints,92
becrux_tme_b0,exceptions,10
becrux_tme_b0,hold_slack_ns,0.000923
becrux_tme_b0,max_delays_ns,1.176
becrux_tme_b0,period_ns,1.176
becrux_tme_b0,power_mw,92.4803
becrux_tme_b0,setup_slack_ns,0.021065
becrux_tme_b0,synth_cells,79934
becrux_tme_b0,timed_endpoints,64024
becrux_tme_b0,wire_length_um,916455
