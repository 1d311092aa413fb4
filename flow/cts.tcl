set from_db $::env(FLOW_DIR)/4_place.odb
source flow/setup.tcl

# The clock trees are built here level by level rather than by the tree builder, whose tree for clk passed
# thirteen stages (5.4 ns at ss), many of them repeaters that drive a few fF.

# a sink of a tree: place, input capacitance in pF and the input pin
proc sink_of {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    list [um $x] [um $y] [pin_capacitance $iterm] $iterm
}

proc pin_capacitance {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    get_property [get_property $pin liberty_port] capacitance
}

# the net's load: the pins and a wire over their box, estimated from its half perimeter and spread
proc group_load {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set wire [expr {0.5 * ($width + $height) + 0.5 * sqrt([llength $sinks] * $width * $height)}]
    set load [expr {$wire * $::clock_wire_capacitance}]
    foreach sink $sinks {
        set load [expr {$load + [lindex $sink 2]}]
    }
    return $load
}

# Groups of sinks that a buffer can drive within the load limit, of even loads, each within the span: the set is cut
# across its longer side into as many parts as the load asks for, half of them on each side, until each part fits.
proc split_sinks {sinks limit {span 1e9} {parts 0}} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$parts == 0} {
        set parts [expr {int(ceil([group_load $sinks] / $limit))}]
    }
    if {[llength $sinks] == 1 || $parts <= 1} {
        if {[llength $sinks] > 1 && ([group_load $sinks] > $limit || $width + $height > $span)} {
            return [split_sinks $sinks $limit $span 2]
        }
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $index $sinks]
    set low_parts [expr {$parts / 2}]
    set cut [expr {max(1, round([llength $sorted] * double($low_parts) / $parts))}]
    concat [split_sinks [lrange $sorted 0 $cut-1] $limit $span $low_parts] \
        [split_sinks [lrange $sorted $cut end] $limit $span [expr {$parts - $low_parts}]]
}

# One buffer for each group, at the mean place of its sinks, driving a new net; returns the buffers' inputs
# as the sinks of the level above.
proc drive_groups {groups master prefix} {
    set made {}
    foreach group $groups {
        set name [format "%s_%d" $prefix [incr ::tree_count($prefix)]]
        set x 0.0
        set y 0.0
        foreach sink $group {
            set x [expr {$x + [lindex $sink 0] / [llength $group]}]
            set y [expr {$y + [lindex $sink 1] / [llength $group]}]
        }
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $::block [regsub {^clkbuf_} $name clknet_]]
        $net setSigType CLOCK
        foreach sink $group {
            set iterm [lindex $sink 3]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        lappend made [list $x $y [pin_capacitance [$buffer findITerm A]] [$buffer findITerm A]]
    }
    return $made
}

# a clock's sinks, with the clock gates and their own sinks apart
proc clock_sinks {net} {
    set direct {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {__s?dlclkp_} [[[$iterm getInst] getMaster] getName]]} {
            lappend gates $iterm
        } else {
            lappend direct [sink_of $iterm]
        }
    }
    list $direct $gates
}

source flow/regions.tcl

# Levels from the port: root, spine, one trunk for each region, branch, mid and leaf for clk, root and leaf for
# apb_pclk. A clock gate stands at the branch level and drives mids and leaves of its own, so that every register
# of clk sees the same number of stages.
proc build_tree {clock_port levels} {
    set port [$::block findBTerm $clock_port]
    lassign [clock_sinks [$port getNet]] direct gates
    # A clock gate's registers lie spread over the heap's bank, one bit beside each bit's logic, and may fall in two
    # regions. The gate gets a copy in each further region, on the same enables, so that no gated clock runs
    # through the channel between them. Each gate drives mids and leaves of its own, stays where placement put it,
    # beside its enable, and stands at the branch level; it is sized up for the wire to its mids.
    set gate_master [[ord::get_db] findMaster $::clock_gate_master]
    set all_gates {}
    foreach gate $gates {
        set gate_inst [$gate getInst]
        $gate_inst swapMaster $gate_master
        set gated_net [[$gate_inst findITerm GCLK] getNet]
        set parts {}
        foreach sink [lindex [clock_sinks $gated_net] 0] {
            dict lappend parts [clock_region {*}[lrange $sink 0 1]] $sink
        }
        set home [clock_region {*}[lrange [sink_of $gate] 0 1]]
        if {![dict exists $parts $home]} {
            set most 0
            dict for {region sinks} $parts {
                if {[llength $sinks] > $most} {
                    set home $region
                    set most [llength $sinks]
                }
            }
        }
        foreach region [dict keys $parts] {
            set sinks [dict get $parts $region]
            if {$region eq $home} {
                set net $gated_net
                lappend all_gates $gate
            } else {
                set name "[$gate_inst getName]_[string map {- _} $region]"
                set copy [odb::dbInst_create $::block $gate_master $name]
                set x [expr {[::tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 0 }]] / [llength $sinks]}]
                set y [expr {[::tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / [llength $sinks]}]
                $copy setLocation [dbu $x] [dbu $y]
                $copy setPlacementStatus PLACED
                foreach pin {GATE SCE} {
                    [$copy findITerm $pin] connect [[$gate_inst findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $::block "clknet_${clock_port}_gate_copy_[incr ::gate_copies]"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                lappend all_gates [$copy findITerm CLK]
            }
            set leaves [drive_groups [split_sinks $sinks $::clock_leaf_load $::clock_leaf_span] $::clock_buffer \
                clkbuf_${clock_port}_gated]
            foreach mid [drive_groups [split_sinks $leaves $::clock_net_load] $::clock_buffer \
                clkbuf_${clock_port}_gated_mid] {
                [lindex $mid 3] connect $net
            }
        }
    }
    set gates $all_gates

    # the levels up to the trunks stay within a region
    set sinks {}
    foreach sink $direct {
        dict lappend sinks [clock_region {*}[lrange $sink 0 1]] $sink
    }
    set upper {}
    foreach region [lsort [dict keys $sinks]] {
        set level_sinks [dict get $sinks $region]
        foreach level $levels {
            if {$level in {spine root}} break
            if {$level eq "trunk"} {
                foreach gate $gates {
                    set sink [sink_of $gate]
                    if {[clock_region {*}[lrange $sink 0 1]] eq $region} {
                        lappend level_sinks $sink
                    }
                }
            }
            if {$level eq "leaf"} {
                set groups [split_sinks $level_sinks $::clock_leaf_load $::clock_leaf_span]
            } else {
                set groups [split_sinks $level_sinks $::clock_net_load]
            }
            set level_sinks [drive_groups $groups $::clock_buffer \
                clkbuf_${clock_port}_${level}]
        }
        lappend upper {*}$level_sinks
    }

    # The root stands at the port and drives one wire to the middle of the trunks, where a spine buffer for each
    # trunk starts its wire.
    if {"spine" in $levels} {
        set upper [drive_groups [lmap sink $upper { list $sink }] $::clock_buffer clkbuf_${clock_port}_spine]
        set x [expr {[::tcl::mathop::+ {*}[lmap sink $upper { lindex $sink 0 }]] / [llength $upper]}]
        set y [expr {[::tcl::mathop::+ {*}[lmap sink $upper { lindex $sink 1 }]] / [llength $upper]}]
        foreach sink $upper {
            [[lindex $sink 3] getInst] setLocation [dbu $x] [dbu $y]
        }
    }
    set root [drive_groups [list $upper] $::clock_buffer clkbuf_${clock_port}_root]
    set root_inst [[lindex $root 0 3] getInst]
    set pin_box [$port getBBox]
    set core [$::block getCoreArea]
    set master [$root_inst getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin_box xCenter]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin_box yCenter]))}]
    $root_inst setLocation $x $y
    [lindex $root 0 3] disconnect
    [lindex $root 0 3] connect [$port getNet]
}

set gate_copies 0
build_tree clk {leaf mid branch trunk spine root}
build_tree apb_pclk {leaf root}
puts "clock gates copied into a second region: $gate_copies"

# The tree's buffers are legalized. Port budgets count from the mean arrival at the registers, which the
# constraints can only find once the tree stands, so they are read again.
detailed_placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# insertion delay at ss by region, over the registers' and macros' clock pins
proc tree_report {clock_port file} {
    set stream [open $file w]
    set arrivals {}
    foreach pin [concat [get_pins */CLK] [get_pins */clk0] [get_pins */clk1]] {
        set clocks [get_property $pin clocks]
        if {![llength $clocks] || [lsearch [get_property $clocks full_name] $clock_port] < 0} continue
        if {[regexp {dlclkp} [get_full_name [get_property [get_property $pin liberty_port] lib_cell]]]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
        lassign [$inst getLocation] x y
        dict lappend arrivals [clock_region [um $x] [um $y]] $arrival
    }
    foreach region [lsort [dict keys $arrivals]] {
        set values [dict get $arrivals $region]
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
        puts $stream [format "%s %s: %d pins, insertion %.3f to %.3f ns, mean %.3f" $clock_port $region \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
    }
    close $stream
}

# Leaves whose registers the clock reaches early get a delay cell ahead of them, the one nearest to the
# shortfall, so that their registers come within 0.15 ns of the leaves' 95th percentile. The gated leaves are the
# late ones, since a gate is slower than the branch buffer beside it, and the port registers of the result queue
# among them stood 0.57 ns after the ports' mean with a target at the 90th percentile and 0.25 ns.
proc leaf_arrival {leaf} {
    set total 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$leaf getName]/X]] -filter "direction == input"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "-INF"} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    expr {$count ? $total / $count : ""}
}

set arrivals {}
foreach leaf [$block getInsts] {
    if {[regexp {^clkbuf_clk_(leaf|gated)_[0-9]+$} [$leaf getName]]} {
        set arrival [leaf_arrival $leaf]
        if {$arrival ne ""} {
            lappend arrivals [list $leaf $arrival]
        }
    }
}
set target [lindex [lsort -real -index 1 $arrivals] [expr {[llength $arrivals] * 19 / 20}] 1]
set padded 0
foreach entry $arrivals {
    lassign $entry leaf arrival
    set shortfall [expr {$target - $arrival}]
    if {$shortfall < $clock_balance_tolerance} continue
    set best ""
    foreach {master delay} $clock_delay_cells {
        if {$best eq "" || abs($delay - $shortfall) < abs($best_delay - $shortfall)} {
            set best $master
            set best_delay $delay
        }
    }
    set input [$leaf findITerm A]
    set parent [$input getNet]
    set name [format "clkbuf_clk_delay_%d" [incr padded]]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $best] $name]
    $cell setLocation {*}[$leaf getLocation]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block [regsub {^clkbuf_} $name clknet_]]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$cell findITerm A] connect $parent
    [$cell findITerm X] connect $net
}
puts "clock leaves delayed toward [format %.3f $target] ns: $padded"
detailed_placement
estimate_parasitics -placement
tree_report clk $flow_dir/reports/5_cts_tree.rpt
source flow/scan_order.tcl

# Slew with margin and the longest unbuffered wire first, then timing repair behind the tree, and slew again on
# the nets that its buffering changed, with the margin but without the longest wire, which put 0.9 ns buffers on
# the heap's critical nets.
estimate_parasitics -placement
repair_electrical -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0.1
repair_electrical -slew_margin $slew_margin
detailed_placement

# The chains' shift paths are timed only with scan_en free, and they are the shortest paths into the registers.
# The scan enable tree is repaired here too, since it is held constant otherwise and its routed slew reached 2.2 ns.
estimate_parasitics -placement
repair_electrical -slew_margin $slew_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# timing with the tree, and the slew limits with the static inputs free, since sign-off reads slew on constant nets
# too. The nets are estimated again once free, because the estimate leaves out the wire of a net that case
# analysis holds constant; the repairs above, which free the static inputs but keep the estimate, miss those nets
# (a scan enable branch of 32 SCE pins over 700 um reads 0.42 ns without its wire and 1.37 ns with it), and the ECO
# round on the routed layout repairs them.
estimate_parasitics -placement
foreach port $static_ports {
    unset_case_analysis [get_ports $port]
}
estimate_parasitics -placement
puts "slew misses behind the tree, static inputs free: [sta::max_slew_violation_count]"
foreach port $static_ports {
    set_case_analysis 0 [get_ports $port]
}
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
write_verilog $flow_dir/5_cts.v
