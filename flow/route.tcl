set from_db $::env(FLOW_DIR)/5_cts.odb
source flow/setup.tcl

# A few tracks of overflow may remain after the tree and the repairs, and the detailed router mends them.
global_route -allow_congestion -congestion_report_file $flow_dir/reports/6_route_congestion.rpt -verbose

# Antennas are repaired with margin on the global routes, because every later repair costs another detailed route.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose

# timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $flow_dir/6_1_global.odb
write_def $flow_dir/6_1_global.def

detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1
puts "detailed route: [detailed_route_num_drvs] violations"
check_antennas -report_file $flow_dir/reports/6_route_antennas.rpt

write_db $flow_dir/6_route.odb
write_def $flow_dir/6_route.def
