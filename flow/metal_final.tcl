set from_def $::env(FLOW_DIR)/7_final.def
source flow/setup.tcl

# the clocks run through the routed trees, as in the release
set ::clock_tree_built 1
read_sdc constraints/func.sdc

write_db $flow_dir/7_final.odb
write_verilog $flow_dir/7_final.v

# timing on the routes extracted with the kit's rules
extract_corners 7_final
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -digits 3 > $flow_dir/reports/7_final_worst.rpt
report_checks -path_delay min -digits 3 > $flow_dir/reports/7_final_hold.rpt

# the paths through the changed nets, worst first
set changed {}
set list [open $::env(METAL_CHANGED)]
foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the layout"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend changed [get_pins [$iterm getName]]
        }
    }
}
close $list
report_checks -through $changed -path_delay max -digits 3 -group_path_count 20 \
    > $flow_dir/reports/7_final_changed_setup.rpt
report_checks -through $changed -path_delay min -digits 3 -group_path_count 20 \
    > $flow_dir/reports/7_final_changed_hold.rpt
puts "changed nets: [llength $changed] input pins"
