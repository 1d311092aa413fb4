name,figure,value
xcm_rev3,bench_expiry_latency_cycles,2
xcm_rev3,bench_header_latency_cycles,7
xcm_rev3,bench_headers_per_cycle,1.0013
xcm_rev3,cell_area_um2,449218
xcm_rev3,core_area_um2,3.43506e+06
xcm_rev3,die_area_um2,3.47688e+06
xcm_rev3,excepted_endpoints,2110
xcm_rev3,exceptions,16
xcm_rev3,hold_slack_ns,0.114216
xcm_rev3,max_delays_ns,12.55
xcm_rev3,period_ns,12.55
xcm_rev3,power_mw,104.982
xcm_rev3,setup_slack_ns,0.036424
xcm_rev3,synth_cells,24735
xcm_rev3,timed_endpoints,36863
xcm_rev3,wire_length_um,3.1149e+06
