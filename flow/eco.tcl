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

# The router is called again while violations remain, since extraction refuses a layout with shorts.
proc close_route {} {
    global flow_dir
    for {set call 1} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
        detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer met4 -verbose 1
    }
    puts "detailed route: [detailed_route_num_drvs] violations"
}

proc route_changed {nets} {
    global flow_dir
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $flow_dir/reports/6_eco_congestion.rpt
    detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
    finish_routes
}

# detours routed again, then the antennas repaired in rounds
proc finish_routes {} {
    global flow_dir
    reroute_detours $flow_dir/reports/6_eco_drc.rpt
    for {set round 1} {$round <= 3} {incr round} {
        set faults [check_antennas]
        puts "antenna round $round: $faults nets"
        if {$faults == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer met4 -verbose 1
    }
    close_route
}

# One round of repairs on the extracted routed design: slew and load, then setup, then hold, each with the scan
# enable free so that the chains' shift paths and the scan ports are repaired too. Only new and resized cells move
# in the legalization, and every net whose pins changed or moved is routed again.
proc repair_round {round hold} {
    global block
    extracted_timing "round $round, routed"
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    global_route -start_incremental
    unset_case_analysis [get_ports scan_en]
    repair_design
    repair_timing -setup -setup_margin 0.0
    # Hold is repaired to no margin, with at most 1% more cells: at 0.02 ns of margin one round put 1,071 buffers
    # on 14 endpoints, and their wires crowded the route.
    if {$hold} {
        repair_timing -hold -hold_margin 0.0 -max_buffer_percent 1 -warn_on_max_buffer_count
    }
    set_case_analysis 0 [get_ports scan_en]

    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr changed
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
    puts "eco round $round: $changed cells new or resized, [dict size $touched] nets routed anew"
    route_changed [dict values $touched]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/6_eco_before.rpt
for {set round 1} {$round <= $eco_rounds} {incr round} {
    repair_round $round 1
}
if {!$eco_rounds} {
    extracted_timing "routed, no repair"
}

# The rerouted nets push some clock trunk wires down to met1 and met2 again, so the trunks are routed once more
# with met3 as the lowest layer, as in the route stage.
if {$eco_rounds} {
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
    detailed_route -output_drc $flow_dir/reports/6_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
    finish_routes
}
check_antennas -report_file $flow_dir/reports/6_eco_antennas.rpt

extracted_timing "after the repairs"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/6_eco_after.rpt

write_db $flow_dir/6_eco.odb
write_def $flow_dir/6_eco.def
