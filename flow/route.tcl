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

# The router reaches short clock trunks, and the nets into clock gates, on met1 and met2, whatever their guides
# say. The trunks, the clock nets whose loads are all clock buffers, inverters and gates, are therefore routed
# again with met3 as the lowest routing layer, so that only their pin access lies below it, and a second pass
# mends what that leaves among the other nets.
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set leaf 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![regexp $clock_cell_pattern [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
        }
    }
    if {$loads && !$leaf} {
        lappend trunk_nets $net
    }
}
puts "clock trunks routed again: [llength $trunk_nets]"
global_route -start_incremental
foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $clock_layer_range -] 0] -top_routing_layer met4 -verbose 1
detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1
puts "detailed route: [detailed_route_num_drvs] violations"

reroute_detours $flow_dir/reports/6_route_drc.rpt

# The side-area rule is broken mostly by long met3 wires of the long nets between the regions, which the estimate
# on global routes misses. Each round repairs the antennas found on the detailed routes and routes the changed
# nets again.
for {set round 1} {$round <= 3} {incr round} {
    set faults [check_antennas]
    puts "antenna round $round: $faults nets"
    if {$faults == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -bottom_routing_layer met1 \
        -top_routing_layer met4 -verbose 1
    puts "detailed route: [detailed_route_num_drvs] violations"
}
check_antennas -report_file $flow_dir/reports/6_route_antennas.rpt

write_db $flow_dir/6_route.odb
write_def $flow_dir/6_route.def
