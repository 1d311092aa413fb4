# New cells take the place of fill cells, so that no start cell moves. Each goes where a run of fill cells, with
# the padding on both sides, is exactly as wide as the cell, or wider with new fill in the rest, nearest to its
# start place.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill_masters {}
foreach width {8 4 2 1} {
    dict set fill_masters $width [[ord::get_db] findMaster sky130_fd_sc_hd__fill_$width]
}
set fill_added 0
# New fill takes the ECO's prefix, so that an ECO on the layout of an earlier one repeats no name.
set fill_prefix $::env(ECO_PREFIX)${stage}_fill_
set fill_removed {}

proc fill_rows {} {
    set rows {}
    foreach inst [$::block getInsts] {
        if {![string match *__fill_* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
    }
    dict map {y cells} $rows { lsort -integer -index 0 $cells }
}

# Wires on li1 and met1, and the vias that land on them, row by row: those over a new cell must make way for the
# ways into its pins, so such nets are routed again, and the placement prefers runs that few of them cross.
proc low_wire_rows {} {
    set rows {}
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [[$shape getVia] getTechVia]
                }
                if {$via eq "NULL" || [lsearch -exact {li1 met1} [[$via getBottomLayer] getName]] < 0} continue
            } elseif {[lsearch -exact {li1 met1} [[$shape getTechLayer] getName]] < 0} {
                continue
            }
            set box [$shape getBox]
            for {set row [expr {[$box yMin] / $::row_height}]} {$row <= [$box yMax] / $::row_height} {incr row} {
                dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
            }
        }
    }
    return $rows
}

proc crossing_nets {x0 y0 x1 y1 free} {
    set bloat [dbu 0.2]
    set x0 [expr {$x0 - $bloat}]
    set y0 [expr {$y0 - $bloat}]
    set x1 [expr {$x1 + $bloat}]
    set y1 [expr {$y1 + $bloat}]
    set nets {}
    for {set row [expr {$y0 / $::row_height}]} {$row <= $y1 / $::row_height} {incr row} {
        if {![dict exists $::low_wires $row]} continue
        foreach box [dict get $::low_wires $row] {
            lassign $box a b c d net
            if {$c > $x0 && $a < $x1 && $d > $y0 && $b < $y1 && ![dict exists $free $net]} {
                dict set nets $net 1
            }
        }
    }
    return $nets
}

# Gcells that overflowed in the start layout's global route, with a margin: no new cell goes there, since the
# detailed router closed such spots (in release 1.2, the column beside the position macro) only with every net free
# to move.
proc congested_boxes {report margin} {
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list [dbu [expr {$x0 - $margin}]] [dbu [expr {$y0 - $margin}]] [dbu [expr {$x1 + $margin}]] \
                [dbu [expr {$y1 + $margin}]]]
        }
    }
    close $file
    return $boxes
}
set congested [congested_boxes $::env(ECO_CONGESTION) 20.0]

proc congested {x0 y0 x1 y1} {
    foreach box $::congested {
        lassign $box a b c d
        if {$x1 > $a && $x0 < $c && $y1 > $b && $y0 < $d} {
            return 1
        }
    }
    return 0
}

proc place_in_fill {inst} {
    set width [[$inst getMaster] getWidth]
    # fill on both sides, for the cell's own padding and for a padded neighbour's
    set padding [expr {$::padding_sites * $::site_width}]
    lassign [$inst getLocation] target_x target_y
    set candidates {}
    set best_cost 1e18
    dict for {y cells} $::fill_by_row {
        set row_distance [expr {abs($y - $target_y)}]
        if {$row_distance > [dbu 150] || $row_distance >= $best_cost + [dbu 60]} continue
        set count [llength $cells]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $cells $first] start
            if {abs($start - $target_x) + $row_distance >= $best_cost + [dbu 60]} continue
            # fill on the left within the padding
            set left_fill 0
            for {set k [expr {$first - 1}]} {$k >= 0 && $left_fill < $padding} {incr k -1} {
                lassign [lindex $cells $k] x w
                lassign [lindex $cells [expr {$k + 1}]] next_x
                if {$x + $w != $next_x} break
                incr left_fill $w
            }
            if {$left_fill < $padding} continue
            set covered 0
            set last $first
            set end $start
            for {set k $first} {$k < $count && $covered < $width} {incr k} {
                lassign [lindex $cells $k] x w
                if {$x != $end} break
                incr covered $w
                set end [expr {$x + $w}]
                set last $k
            }
            if {$covered < $width} continue
            # fill on the right, after the rest
            set right_fill [expr {$covered - $width}]
            for {set k [expr {$last + 1}]} {$k < $count && $right_fill < $padding} {incr k} {
                lassign [lindex $cells $k] x w
                if {$x != $end} break
                incr right_fill $w
                set end [expr {$x + $w}]
            }
            if {$right_fill < $padding} continue
            if {[congested $start $y [expr {$start + $width}] [expr {$y + $::row_height}]]} continue
            set rest [expr {($covered - $width) / $::site_width}]
            set cost [expr {abs($start - $target_x) + $row_distance + ($rest > 0 ? [dbu 40] : 0)}]
            lappend candidates [list $cost $y $first $last $start [expr {$covered - $width}]]
            if {$cost < $best_cost} {
                set best_cost $cost
            }
        }
    }
    if {![llength $candidates]} {
        error "no run of fill cells takes [$inst getName]"
    }

    # among the runs up to 60 um further than the nearest, the one that the fewest other nets' low wires cross
    set best_total 1e18
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost y first last start rest
        if {$cost > $best_cost + [dbu 60]} break
        set crossing [dict size [crossing_nets $start $y [expr {$start + $width}] [expr {$y + $::row_height}] \
            $::free_nets]]
        set total [expr {$cost + $crossing * [dbu 15]}]
        if {$total < $best_total} {
            set best_total $total
            set best [lrange $candidate 1 end]
        }
    }
    lassign $best y first last start rest
    set cells [dict get $::fill_by_row $y]
    foreach cell [lrange $cells $first $last] {
        lappend ::fill_removed [[lindex $cell 2] getName]
        odb::dbInst_destroy [lindex $cell 2]
    }
    set kept [lreplace $cells $first $last]
    $inst setOrient [dict get $::row_orients $y]
    $inst setLocation $start $y
    $inst setPlacementStatus PLACED
    # the rest of the run, in new fill cells
    set x [expr {$start + $width}]
    set sites [expr {$rest / $::site_width}]
    foreach size {8 4 2 1} {
        while {$sites >= $size} {
            incr ::fill_added
            set fill [odb::dbInst_create $::block [dict get $::fill_masters $size] "$::fill_prefix$::fill_added"]
            $fill setOrient [dict get $::row_orients $y]
            $fill setLocation $x $y
            $fill setPlacementStatus PLACED
            lappend kept [list $x [[$fill getMaster] getWidth] $fill]
            set x [expr {$x + $size * $::site_width}]
            incr sites -$size
        }
    }
    dict set ::fill_by_row $y [lsort -integer -index 0 $kept]
}

# A cell that a repair made wider gives its old sites back as fill, and is placed again like a new one.
proc vacate {inst x y orient width} {
    $inst setOrient $orient
    $inst setLocation $x $y
    vacate_part $x $y $orient $width
}

# fill cells over part of a row
proc vacate_part {x y orient width} {
    set sites [expr {$width / $::site_width}]
    foreach size {8 4 2 1} {
        while {$sites >= $size} {
            incr ::fill_added
            set fill [odb::dbInst_create $::block [dict get $::fill_masters $size] "$::fill_prefix$::fill_added"]
            $fill setOrient $orient
            $fill setLocation $x $y
            $fill setPlacementStatus PLACED
            set x [expr {$x + $size * $::site_width}]
            incr sites -$size
        }
    }
}

# the cells that a repair added, in fill as well
proc place_cells {insts free} {
    set ::fill_by_row [fill_rows]
    set ::low_wires [low_wire_rows]
    set ::free_nets $free
    foreach inst $insts {
        place_in_fill $inst
    }
    # the supply pins of the new cells and fill
    global_connect
    check_placement -verbose
}

proc changed_nets {} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $::start_cells $name] && [dict get $::start_cells $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set found [$net getName] $net
            }
        }
    }
    return $found
}

proc route_nets {nets suffix} {
    global_route -start_incremental
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::flow_dir/reports/${::stage}_${suffix}_congestion.rpt
    # a further call goes on from the last one's wires
    for {set call 1} {$call <= 8} {incr call} {
        detailed_route -output_drc $::flow_dir/reports/${::stage}_${suffix}_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer met4 -verbose 1
        puts "$::stage: $suffix, call $call, [detailed_route_num_drvs] violations"
        if {[detailed_route_num_drvs] == 0} break
    }
}

proc extracted_state {title} {
    extract_corners $::stage
    set setup [expr {1e9 * [sta::worst_slack_cmd max]}]
    foreach port $::static_ports {
        unset_case_analysis [get_ports $port]
    }
    set hold [expr {1e9 * [sta::worst_slack_cmd min]}]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    foreach port $::static_ports {
        set_case_analysis 0 [get_ports $port]
    }
    puts [format "%s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" $title $setup $hold $slew \
        $capacitance]
    list $setup $hold $slew $capacitance
}
