set from_db $::env(FLOW_DIR)/6_route.odb
source flow/setup.tcl

# the clocks run through the routed trees, and the port budgets count from their mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# timing on the routes extracted with the kit's rules
proc extracted_timing {title} {
    extract_corners 6_eco
    puts $title
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}
extracted_timing "routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/6_eco_before.rpt

# cells and places before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repairs on the routed database: slew and load, then setup, then hold with the chains' shift paths free. Only
# new and resized cells move in the legalization.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02
set_case_analysis 0 [get_ports scan_en]

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every net whose pins changed or moved are routed anew.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $changed] cells new or resized, [dict size $touched] nets routed anew"
global_route -end_incremental -congestion_report_file $flow_dir/reports/6_eco_congestion.rpt
if {[dict size $touched]} {
    detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
    reroute_detours $flow_dir/reports/6_eco_drc.rpt
    for {set round 1} {$round <= 3} {incr round} {
        set faults [check_antennas]
        puts "antenna round $round: $faults nets"
        if {$faults == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer met4 -verbose 1
    }
    puts "detailed route: [detailed_route_num_drvs] violations"
}
check_antennas -report_file $flow_dir/reports/6_eco_antennas.rpt

extracted_timing "after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/6_eco_after.rpt

write_db $flow_dir/6_eco.odb
write_def $flow_dir/6_eco.def
