name,figure,value
rfc_lane,bench_pressure_tiles_per_kcycle,1013
rfc_lane,bench_tiles_per_kcycle,1833
rfc_lane,bench_warm_tiles_per_kcycle,1984
rfc_lane,bench_window_end_ns,5780
rfc_lane,bench_window_start_ns,4400
rfc_lane,cell_area_um2,11544.5
rfc_lane,core_area_um2,20558.5
rfc_lane,die_area_um2,20737.7
rfc_lane,excepted_endpoints,580
rfc_lane,exceptions,9
rfc_lane,hold_slack_ns,0.012266
rfc_lane,max_delays_ns,7.142
rfc_lane,period_ns,0.714
rfc_lane,power_mw,96.9801
rfc_lane,setup_slack_ns,0.027491
rfc_lane,synth_cells,61879
rfc_lane,timed_endpoints,62681
rfc_lane,wire_length_um,464209
