set from_db $::env(FLOW_DIR)/6_eco.odb
source flow/setup.tcl

# the clocks run through the routed trees, and the port budgets count from their mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Sign-off finds the nets into the macro pins below over the antenna limit of met4's side area, where the layout
# tool's own check credits the driver's diffusion: each reached its pin through a long met4 jumper, and a diode at
# the pin did not change sign-off's reading. These nets are routed again below met4, but for the way into the pin.
set antenna_pins {u_heap.u_position.g_512.u_macro/addr1[1]}
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set antenna_nets {}
foreach pin_name $antenna_pins {
    set slash [string last / $pin_name]
    set iterm NULL
    foreach inst [$block getInsts] {
        if {[plain_name $inst] eq [string range $pin_name 0 [expr {$slash - 1}]]} {
            set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net at pin $pin_name"
    }
    lappend antenna_nets [$iterm getNet]
}
if {[llength $antenna_nets] && [llength [info procs keep_net_layers]]} {
    keep_net_layers $antenna_nets met1-met3
    global_route -start_incremental
    foreach net $antenna_nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $flow_dir/reports/7_final_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
    puts "macro pin nets routed below met4: [llength $antenna_nets], [detailed_route_num_drvs] violations,\
        [check_antennas] antenna faults"
}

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
