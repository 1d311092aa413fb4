set from_db $::env(FLOW_DIR)/6_route.odb
source flow/setup.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# the clocks run through the routed trees, and the port budgets count from their mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# timing and limits on the routes extracted with the kit's rules
proc extracted_state {title} {
    extract_corners 6_eco
    set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
    # Hold is read with the static inputs free, so that the shift paths of the scan chains count, and sign-off
    # reads slew and load on the nets of the static inputs too, which case analysis holds constant here.
    foreach port $::static_ports {
        unset_case_analysis [get_ports $port]
    }
    set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    foreach port $::static_ports {
        set_case_analysis 0 [get_ports $port]
    }
    set long [llength [long_routed_nets]]
    puts [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses, %d nets routed over %g um" \
        $title $setup $hold $slew $capacitance $long $::max_wire_length]
    list $setup $hold $slew $capacitance $long
}

# Signal nets between cells whose routes run longer than the longest-wire rule. The repairs ahead of routing apply
# the rule to the pins' span, and the router can take a net round a crowded spot: in release 1.1 a net of 630 um
# span ran 2,249 um and broke the slew limit at sign-off. On the routed layout the rule is a bar for the rounds,
# none of which may leave more such nets, and such nets lose their antenna diodes and are routed again with the
# round's nets. Enforcing it by repair lost setup in every form tried (release 1.2 record, Slew): a buffer at the
# middle of each such route (-2.334 ns), at the far corner of its detour (-3.113 ns, the legalizer moved 80
# buffers over 30 um), and a load limit at the rule's wire for the repair of slew and load on every such net
# (-1.562 ns) or on those with 1 ns of setup slack (-1.100 ns), since buf_4 cells of 1 ns went onto late paths.
proc long_routed_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        if {[llength [$net getBTerms]]} continue
        if {[[$net getWire] getLength] > [dbu $::max_wire_length]} {
            lappend found $net
        }
    }
    return $found
}

# the antenna diodes on a net, which come off before its repair
proc strip_diodes {net} {
    set diodes {}
    foreach iterm [$net getITerms] {
        if {[regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} {
            lappend diodes [$iterm getInst]
        }
    }
    foreach diode $diodes {
        odb::dbInst_destroy $diode
    }
    llength $diodes
}

# every cell's master and place, to find what a repair changed
proc cell_states {} {
    set states {}
    foreach inst [$::block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# One round of repairs on the extracted routed design: slew and load, and hold in both modes, with the nets routed
# over the longest-wire rule routed again. Only the misses are repaired. Every cell that was there stays where it is, so the new and
# resized cells take free sites beside their nets, and only the nets whose pins changed or moved are routed again.
# The tree stays as it is. A round that also sized and buffered for setup took the extracted setup from -0.136 to
# -1.143 ns, so setup is left to the repairs ahead of routing.
proc repair_round {} {
    set before [cell_states]
    global_route -start_incremental

    # The antenna diodes of the nets to be repaired come off first: a net that the repair splits keeps its diodes
    # on the driver's side, and its wire still ran to all of them (0.53 pF from an inverter to its new buffer).
    # The antenna rounds below put back what the new routes need.
    foreach port $::static_ports {
        unset_case_analysis [get_ports $port]
    }
    set stripped {}
    with_output_to_variable violators { report_check_types -max_slew -max_capacitance -violators }
    foreach line [split $violators "\n"] {
        set name [lindex $line 0]
        if {[string first / $name] < 0 || ![llength [get_pins -quiet $name]]} continue
        set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
        if {$net eq "NULL"} continue
        set diodes {}
        foreach iterm [$net getITerms] {
            if {[regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} {
                lappend diodes [$iterm getInst]
            }
        }
        foreach diode $diodes {
            odb::dbInst_destroy $diode
            dict set stripped [$net getName] $net
        }
    }
    set long [long_routed_nets]
    foreach net $long {
        if {[strip_diodes $net]} {
            dict set stripped [$net getName] $net
        }
    }
    puts "eco: antenna diodes taken off [dict size $stripped] nets"
    repair_design -slew_margin $::eco_slew_margin

    # Hold in both modes, with the margin of the layout tool's extraction over sign-off's, where an end misses it.
    # The layout tool's own options keep it to those ends where it takes them.
    if {[sta::worst_slack_cmd min] < 1e-9 * $::eco_hold_margin} {
        set options {}
        if {[llength [info procs routed_hold_options]]} {
            set options [routed_hold_options]
        }
        repair_timing -hold -hold_margin $::eco_hold_margin {*}$options
    }
    foreach port $::static_ports {
        set_case_analysis 0 [get_ports $port]
    }

    set changed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr changed
        } elseif {[$inst getPlacementStatus] ne "FIRM"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
        }
    }

    set touched $stripped
    foreach inst [$::block getInsts] {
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
    puts "eco: $changed cells new or resized, [dict size $touched] nets routed again"
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::flow_dir/reports/6_eco_congestion.rpt
    detailed_route -output_drc $::flow_dir/reports/6_eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1

    # The nets routed again can take long detours round the crowded spots, as in the route stage: one from an
    # inverter to a new buffer ran to 0.53 pF and took setup to -1.3 ns.
    reroute_detours $::flow_dir/reports/6_eco_drc.rpt

    # antennas of the nets routed again
    for {set round 1} {$round <= 3} {incr round} {
        set faults [check_antennas]
        puts "antenna round $round: $faults nets"
        if {$faults == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
        detailed_route -output_drc $::flow_dir/reports/6_eco_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer met4 -verbose 1
    }

    # Extraction refuses a layout with shorts, so the router is called again while violations remain.
    for {set call 1} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
        detailed_route -output_drc $::flow_dir/reports/6_eco_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer met4 -verbose 1
    }
    puts "detailed route: [detailed_route_num_drvs] violations"
}

# A round is kept only where it gains and loses nothing: no open short or antenna fault, setup and hold met where
# they were met and no worse where they were not, no more slew or load misses or nets over the longest-wire rule,
# and one of them better, or hold better where it missed. A round
# that took the slew misses from 17 to 7 and left setup met at +0.051 ns against +0.052 was refused while setup
# had to stay the same to the picosecond. The rounds stop at the first that is not kept, and the last kept layout
# is the stage's result.
proc gains {before after} {
    lassign $before setup hold slew capacitance long
    lassign $after new_setup new_hold new_slew new_capacitance new_long
    expr {$new_setup >= min($setup, 0.0) && $new_hold >= min($hold, 0.0) && $new_slew <= $slew
        && $new_capacitance <= $capacitance && $new_long <= $long
        && ($new_setup > $setup || ($hold < 0.0 && $new_hold > $hold) || $new_slew < $slew
            || $new_capacitance < $capacitance || $new_long < $long)}
}

report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/6_eco_before.rpt
set state [extracted_state "routed"]
write_db $flow_dir/6_eco_kept.odb
write_def $flow_dir/6_eco_kept.def
set kept 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    repair_round
    if {[detailed_route_num_drvs] > 0 || [check_antennas] > 0} break
    set after [extracted_state "round $round"]
    report_checks -path_delay max -fields {capacitance slew fanout} -digits 3 > $flow_dir/reports/6_eco_round${round}_worst.rpt
    report_checks -path_delay min -digits 3 > $flow_dir/reports/6_eco_round${round}_hold.rpt
    write_db $flow_dir/6_eco_round${round}.odb
    if {![gains $state $after]} break
    set state $after
    incr kept
    write_db $flow_dir/6_eco_kept.odb
    write_def $flow_dir/6_eco_kept.def
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/reports/6_eco_after.rpt
}
puts "eco rounds kept: $kept"
file copy -force $flow_dir/6_eco_kept.odb $flow_dir/6_eco.odb
file copy -force $flow_dir/6_eco_kept.def $flow_dir/6_eco.def
