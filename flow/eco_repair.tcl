set from_db $::env(FLOW_DIR)/eco_place.odb
source flow/setup.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# the clocks run through the routed trees, and the port budgets count from their mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set stage $::env(FLOW_STAGE)

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
source flow/eco_steps.tcl
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters [concat $padded_masters [list $tie_master]] -left 0 -right 0
set added {}

# timing and limits on the extracted routes, the scan shift paths among them
lassign [extracted_state "patched"] setup hold slew capacitance
report_checks -path_delay max -fields {capacitance slew fanout} -digits 3 > $flow_dir/reports/${stage}_patched_worst.rpt
report_check_types -max_slew -max_capacitance -violators > $flow_dir/reports/${stage}_patched_limits.rpt

# Repairs after the patch, with margins against sign-off's extraction: slew and load keep ECO_SLEW_MARGIN percent
# of the limit in hand, since the flow's extraction reads less capacitance on long nets than sign-off's, and hold
# is repaired where an end misses ECO_HOLD_MARGIN, the flow's extraction's excess over sign-off's. The start cells
# keep their sizes, so the repairs buffer them and size the patch's cells; what they add takes fill sites like the
# patch.
proc repair_pass {pass electrical setup_margin} {
    set kept {}
    foreach inst [$::block getInsts] {
        if {![string match $::env(ECO_PREFIX)* [$inst getName]]
            && ![string match *__fill_* [[$inst getMaster] getName]]
            && ![dict exists $::repair_cells [$inst getName]]} {
            lappend kept [$inst getName]
        }
    }
    set_dont_touch [get_cells $kept]
    set before {}
    foreach inst [$::block getInsts] {
        dict set before [$inst getName] [concat [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth] \
            [[$inst getMaster] getName]]
    }
    foreach port $::static_ports {
        unset_case_analysis [get_ports $port]
    }
    if {$electrical} {
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    }
    if {[sta::worst_slack_cmd max] < 1e-9 * $setup_margin} {
        repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
    }
    if {[sta::worst_slack_cmd min] < 1e-9 * $::env(ECO_HOLD_MARGIN)} {
        set options {}
        if {[llength [info procs routed_hold_options]]} {
            set options [routed_hold_options]
        }
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$options
    }
    foreach port $::static_ports {
        set_case_analysis 0 [get_ports $port]
    }
    unset_dont_touch [get_cells $kept]

    # The repairs legalize what they change and move taps and fill to make room, so every cell that was there goes
    # back to its place, and what they added or widened takes fill sites.
    # A cell sized down keeps its place, with fill in the sites that it gave up; its pins moved, so its nets are
    # routed again as well.
    set repairs {}
    set resized {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend repairs $inst
            continue
        }
        lassign [dict get $before $name] x y orient width master
        set now [[$inst getMaster] getWidth]
        if {$now > $width} {
            vacate $inst $x $y $orient $width
            lappend repairs $inst
            continue
        }
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend resized $inst
            if {$now < $width} {
                vacate_part [expr {$x + $now}] $y $orient [expr {$width - $now}]
            }
        }
    }
    puts "$::stage: pass $pass added or widened [llength $repairs] cells and resized [llength $resized] in place"
    if {[llength $repairs]} {
        place_cells $repairs [changed_nets]
    }
    # nets whose wires a repair took away while it tried a change, besides those of the changed cells
    set again {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
            && [$net getSigType] eq "SIGNAL"} {
            dict set again [$net getName] $net
        }
    }
    foreach inst [concat $repairs $resized] {
        dict set ::repair_cells [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set again [$net getName] $net
            }
        }
    }
    if {[dict size $again]} {
        route_nets $again repair$pass
    }
}

# The first pass repairs slew, load, setup and hold on the placement's estimates. Sign-off can read setup below
# the flow's extraction (0.15 ns on the read-data path in release 1.3), so a second pass repairs setup on the
# routed nets where it misses ECO_SETUP_MARGIN. That margin in the first pass added a third more cells in release
# 1.3, which the router could not close over the position macro.
set repair_cells {}
repair_pass 1 1 0.0
lassign [extracted_state "repaired"] setup hold slew capacitance
if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_pass 2 0 $::env(ECO_SETUP_MARGIN)
    extracted_state "repaired again"
}
set added [dict keys $repair_cells]

# antennas of the nets routed again
for {set round 1} {$round <= 3} {incr round} {
    set faults [check_antennas]
    puts "antenna round $round: $faults nets"
    if {$faults == 0} break
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend diodes $inst
        }
    }
    place_cells $diodes [changed_nets]
    set added [concat $added $diodes]
    detailed_route -output_drc $flow_dir/reports/${stage}_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
        -verbose 1
}
puts "detailed route: [detailed_route_num_drvs] violations"

check_placement -verbose
set report [open $flow_dir/reports/${stage}_fill.txt w]
puts $report [join [lsort $fill_removed] "\n"]
close $report
puts "$stage: [llength $fill_removed] fill cells gave way to [llength $added] new cells, $fill_added fill cells added"

write_db $flow_dir/7_final.odb
write_def $flow_dir/7_final.def
write_verilog $flow_dir/7_final.v
extracted_state "final"
report_checks -path_delay max -digits 3 > $flow_dir/reports/7_final_worst.rpt
report_checks -path_delay min -digits 3 > $flow_dir/reports/7_final_hold.rpt
