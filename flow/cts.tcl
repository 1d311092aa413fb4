set from_db $::env(FLOW_DIR)/4_place.odb
source flow/setup.tcl

# Trees for clk and apb_pclk. The clock nets keep the default width and spacing, because every track in the
# channels is needed.
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
estimate_parasitics -placement
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers -max_skew 0.15 -apply_ndr none
report_cts > $flow_dir/reports/5_cts_tree.rpt

# Port budgets are counted from the mean arrival at the registers, which the constraints can only find once the
# tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# timing repair behind the tree, then slew and wire length again on the nets that its buffering lengthened
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1
repair_electrical
join_fences
detailed_placement

# The chains' shift paths are timed only with scan_en free, and they are the shortest paths into the registers.
# The scan enable tree is repaired here too, since it is held constant otherwise and its routed slew reached 2.2 ns.
# Hold takes 0.15 ns of margin, because the routed shift paths lost up to 0.13 ns against the estimates.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin 0.15
set_case_analysis 0 [get_ports scan_en]
join_fences
detailed_placement
check_placement -verbose

# timing with the tree
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3 > $flow_dir/reports/5_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/reports/5_cts_setup.rpt
report_checks -path_delay max -digits 3 > $flow_dir/reports/5_cts_worst.rpt
report_checks -path_delay min -digits 3 > $flow_dir/reports/5_cts_hold.rpt

# congestion behind the tree and the repairs
global_route -allow_congestion -congestion_report_file $flow_dir/reports/5_cts_congestion.rpt -verbose

write_db $flow_dir/5_cts.odb
write_def $flow_dir/5_cts.def
