name,figure,value
xcm,bench_expiry_latency_cycles,2
xcm,bench_header_latency_cycles,7
xcm,bench_headers_per_cycle,1.0013
xcm,cell_area_um2,444859
xcm,core_area_um2,3.43506e+06
xcm,die_area_um2,3.47688e+06
xcm,excepted_endpoints,2110
xcm,exceptions,16
xcm,hold_slack_ns,0.061564
xcm,max_delays_ns,12.55
xcm,period_ns,12.55
xcm,power_mw,104.592
xcm,setup_slack_ns,0.126224
xcm,synth_cells,24360
xcm,timed_endpoints,36492
xcm,wire_length_um,3.12367e+06
xcm_rev2,bench_expiry_latency_cycles,2
xcm_rev2,bench_header_latency_cycles,7
xcm_rev2,bench_headers_per_cycle,1.0013
xcm_rev2,cell_area_um2,445270
xcm_rev2,core_area_um2,3.43506e+06
xcm_rev2,die_area_um2,3.47688e+06
xcm_rev2,excepted_endpoints,2110
xcm_rev2,exceptions,16
xcm_rev2,hold_slack_ns,0.061559
xcm_rev2,max_delays_ns,12.55
xcm_rev2,period_ns,12.55
xcm_rev2,power_mw,104.654
xcm_rev2,setup_slack_ns,0.171127
xcm_rev2,synth_cells,24084
xcm_rev2,timed_endpoints,36492
xcm_rev2,wire_length_um,3.14786e+06
