set from_db $::env(FLOW_DIR)/6_eco.odb
source flow/setup.tcl

# the clocks run through the routed trees, and the port budgets count from their mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Fill cells only, without decaps, since a decap's nitride beside the tie cell breaks npc.2. The padding is
# cleared first because fill may stand in it.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters [concat $padded_masters [list $tie_master]] -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $flow_dir/7_final.odb
write_def $flow_dir/7_final.def
write_verilog $flow_dir/7_final.v

# timing on the routes extracted with the kit's rules
extract_corners 7_final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -digits 3 > $flow_dir/reports/7_final_worst.rpt
report_checks -path_delay min -digits 3 > $flow_dir/reports/7_final_hold.rpt
