set from_db $::env(FLOW_DIR)/5_cts.odb
source flow/setup.tcl

# The global route is accepted with its overflow, because no arrangement of the macros brought it to zero. The
# detailed router then works the crowded gcells and leaves what it cannot mend as violations.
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

# The iterations are bounded, since on this global route the count stops falling after a few rounds and each
# further round only moves the violations about.
set route_iterations 12
detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -droute_end_iter $route_iterations -verbose 1
puts "detailed route: [detailed_route_num_drvs] violations"
check_antennas -report_file $flow_dir/reports/6_route_antennas.rpt

write_db $flow_dir/6_route.odb
write_def $flow_dir/6_route.def
