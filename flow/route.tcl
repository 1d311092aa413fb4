set from_db $::env(FLOW_DIR)/5_cts.odb
source flow/setup.tcl

# Clock nets that drive a cell of the tree. The tree builder's dummy loads match the pattern too, but drive
# nothing, so a net into one of them alone is a leaf net.
proc trunk_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp $::clock_cell_pattern [[$inst getMaster] getName]]} continue
            set drives 0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set drives 1
                }
            }
            if {$drives} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

# trunks with wire below the clock layers farther than 2 um from every cell and port that they connect
proc stray_trunks {} {
    set bottom [[[ord::get_db_tech] findLayer [lindex [split $::clock_layer_range -] 0]] getRoutingLevel]
    set margin [dbu 2.0]
    set strays {}
    foreach net [trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set zones [concat [lmap iterm [$net getITerms] { [$iterm getInst] getBBox }] \
            [lmap bterm [$net getBTerms] { $bterm getBBox }]]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $bottom} continue
            set inside 0
            foreach zone $zones {
                if {[$shape xMin] >= [$zone xMin] - $margin && [$shape yMin] >= [$zone yMin] - $margin
                    && [$shape xMax] <= [$zone xMax] + $margin && [$shape yMax] <= [$zone yMax] + $margin} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                lappend strays $net
                break
            }
        }
    }
    return $strays
}

proc antenna_rounds {rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set faults [check_antennas]
        puts "antenna round $round: $faults nets"
        if {$faults == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $::flow_dir/reports/6_route_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer met4 -verbose 1
        puts "detailed route: [detailed_route_num_drvs] violations"
    }
}

# The clock trunks keep to the clock layers in both routers, where the layout tool takes a layer range for a net:
# without it the detailed router reached short trunks and the nets into clock gates and delay cells on met1 and
# met2, inside their pins' gcells, whatever their guides said.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
if {[llength [info procs keep_net_layers]]} {
    set trunks [trunk_nets]
    keep_net_layers $trunks $clock_layer_range
    puts "clock trunks kept to $clock_layer_range: [llength $trunks]"
} else {
    puts "clock trunks: the layout tool takes no layer range for a net"
}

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

puts "clock trunks with wire below met3 beyond pin access: [llength [stray_trunks]]"

reroute_detours $flow_dir/reports/6_route_drc.rpt

# The side-area rule is broken mostly by long met3 wires of the long nets between the regions, which the estimate
# on global routes misses. Each round repairs the antennas found on the detailed routes and routes the changed
# nets again.
antenna_rounds 3

# A second pass that routed the trunks again with met3 as the lowest layer for the whole design made the router
# treat every lower-layer wire as a fault (190,000 violations on the way) and pushed other trunks down; it is gone.
puts "clock trunks with wire below met3 beyond pin access after the antenna rounds: [llength [stray_trunks]]"

# Extraction refuses a layout with shorts, so the router is called again while violations remain.
for {set call 1} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
    detailed_route -output_drc $flow_dir/reports/6_route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
}
puts "detailed route: [detailed_route_num_drvs] violations"
check_antennas -report_file $flow_dir/reports/6_route_antennas.rpt

write_db $flow_dir/6_route.odb
write_def $flow_dir/6_route.def
