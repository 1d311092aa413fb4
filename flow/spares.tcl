source flow/regions.tcl

set spare_tie_role tie
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set spare_gap [expr {2 * $site_width}]

# the first net above a net's buffers and inverters, and whether a port drives it
proc net_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf|inv|clkinv)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# registers and their places
set clock_net [[$block findBTerm clk] getNet]
set registers {}
set core_resets {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [um [$box xCenter]] [um [$box yCenter]]]
    set clock [$inst findITerm CLK]
    set reset [$inst findITerm RESET_B]
    if {$clock ne "NULL" && [$clock getNet] eq $clock_net && $reset ne "NULL" && [$reset getNet] ne "NULL"
            && [net_root [$reset getNet]] ni {port ""}} {
        lappend core_resets [list [um [$box xCenter]] [um [$box yCenter]] $inst]
    }
}
set patch_sinks {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    foreach pattern $spare_patch_sinks {
        if {[string match $pattern [plain_name $inst]]} {
            set box [$inst getBBox]
            lappend patch_sinks [list [um [$box xCenter]] [um [$box yCenter]]]
            break
        }
    }
}
if {![llength $core_resets]} {
    error "no register of the core clock has a reset"
}

# Free sites: each row's spans between the taps and other fixed cells, macros and blockages, and the movable cells' area
# by bins of the global placement, from which the emptiest place near each centre is taken.
set bin_width 10.0
set row_spans [dict create]
set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    dict set rows_by_y $y $row
    dict lappend row_spans $y [list [$box xMin] [$box xMax]]
}
set obstacles [dict create]
proc add_obstacle {x1 y1 x2 y2} {
    dict for {y row} $::rows_by_y {
        if {$y >= $y2 || $y + [dbu $::row_height] <= $y1} continue
        dict lappend ::obstacles $y [list $x1 $x2]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set halo [dbu $macro_halo]
        add_obstacle [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMax] + $halo}]
    } elseif {[$inst isFixed] || [$master getName] eq $tap_master} {
        add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
array unset spare_density
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key "[expr {int([um [$box xCenter]] / $bin_width)}],[expr {int([um [$box yCenter]] / (2 * $row_height))}]"
    set area [expr {[um [$box dx]] * [um [$box dy]]}]
    if {[info exists spare_density($key)]} {
        set spare_density($key) [expr {$spare_density($key) + $area}]
    } else {
        set spare_density($key) $area
    }
}

# Candidate centres on a grid; each register counts toward the candidates within the radius, and the candidate
# that covers most of the registers still uncovered is taken until none is left, region by region.
set grid_step 20.0
set core [$block getCoreArea]
set columns [expr {int([um [$core dx]] / $grid_step) + 1}]
set lines [expr {int([um [$core dy]] / $grid_step) + 1}]
proc candidate_place {index} {
    set core [$::block getCoreArea]
    list [expr {[um [$core xMin]] + ($index % $::columns) * $::grid_step}] \
        [expr {[um [$core yMin]] + ($index / $::columns) * $::grid_step}]
}

# Boxes where no group may stand: macros with their halo, and the hard blockages. The soft blockages over the
# channels between macros keep the placer's logic out, but the capture registers there need spares too.
set closed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend closed [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend closed [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc open_place {x y} {
    set on_row 0
    dict for {row_y spans} $::row_spans {
        if {abs([um $row_y] - $y) > 2 * $::row_height} continue
        foreach span $spans {
            lassign $span x1 x2
            if {$x >= [um $x1] + 10.0 && $x <= [um $x2] - 10.0} {
                set on_row 1
            }
        }
    }
    if {!$on_row} {
        return 0
    }
    foreach box $::closed {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 - 10.0 && $x <= $x2 + 10.0 && $y >= $y1 - 10.0 && $y <= $y2 + 10.0} {
            return 0
        }
    }
    return 1
}

# the open candidates within reach of each point, as a dict from candidate to the points' indices
proc candidate_covers {points region} {
    set covers [dict create]
    set reach [expr {int(ceil($::spare_radius / $::grid_step))}]
    set radius [expr {$::spare_radius - $::spare_margin}]
    set core [$::block getCoreArea]
    set index 0
    foreach point $points {
        lassign $point x y
        set cx [expr {int(round(($x - [um [$core xMin]]) / $::grid_step))}]
        set cy [expr {int(round(($y - [um [$core yMin]]) / $::grid_step))}]
        for {set i [expr {$cx - $reach}]} {$i <= $cx + $reach} {incr i} {
            for {set j [expr {$cy - $reach}]} {$j <= $cy + $reach} {incr j} {
                if {$i < 0 || $j < 0 || $i >= $::columns || $j >= $::lines} continue
                set candidate [expr {$j * $::columns + $i}]
                lassign [candidate_place $candidate] px py
                if {hypot($px - $x, $py - $y) > $radius} continue
                if {$region ne "all" && [clock_region $px $py] ne $region} continue
                if {![dict exists $::open_candidates $candidate]} {
                    dict set ::open_candidates $candidate [open_place $px $py]
                }
                if {![dict get $::open_candidates $candidate]} continue
                dict lappend covers $candidate $index
            }
        }
        incr index
    }
    return $covers
}

# the candidate that covers most of the points still uncovered, until none is left
proc greedy_cover {covers} {
    set count [dict create]
    set covering [dict create]
    dict for {candidate members} $covers {
        dict set count $candidate [llength $members]
        foreach member $members {
            dict lappend covering $member $candidate
        }
    }
    set covered [dict create]
    set chosen {}
    while {1} {
        set best ""
        set most 0
        foreach candidate [lsort -integer [dict keys $count]] {
            if {[dict get $count $candidate] > $most} {
                set best $candidate
                set most [dict get $count $candidate]
            }
        }
        if {$best eq ""} break
        lappend chosen $best
        foreach member [dict get $covers $best] {
            if {[dict exists $covered $member]} continue
            dict set covered $member 1
            foreach candidate [dict get $covering $member] {
                dict incr count $candidate -1
            }
        }
    }
    return $chosen
}

proc cover_points {points region} {
    greedy_cover [candidate_covers $points $region]
}

# The cover is taken over the whole core, since a region's registers along its border are as near to a group of
# the next region. Each region's share of the spare budget, in proportion to its registers, then adds groups of
# its own at the candidates that reach most registers not yet within reach of two groups.
set by_region [dict create]
foreach register $registers {
    dict lappend by_region [clock_region {*}$register] $register
}
set open_candidates [dict create]
set all_centres [cover_points $registers all]
puts "spares: [llength $all_centres] groups reach every register that an open place reaches within\
    [expr {$spare_radius - $spare_margin}] um"
set centres {}
foreach region [lsort [dict keys $by_region]] {
    set members [dict get $by_region $region]
    set covers [candidate_covers $members $region]
    set region_centres [lmap centre $all_centres {
        expr {[clock_region {*}[candidate_place $centre]] eq $region ? $centre : [continue]}}]
    set cover_groups [llength $region_centres]
    set share [expr {int(round($spare_groups_budget * double([llength $members]) / [llength $registers]))}]
    set reached [dict create]
    foreach centre $region_centres {
        if {![dict exists $covers $centre]} continue
        foreach member [dict get $covers $centre] {
            dict incr reached $member
        }
    }
    while {[llength $region_centres] < $share} {
        set best ""
        set most 0
        foreach candidate [lsort -integer [dict keys $covers]] {
            if {$candidate in $region_centres} continue
            set gain 0
            foreach member [dict get $covers $candidate] {
                if {![dict exists $reached $member] || [dict get $reached $member] < 2} {
                    incr gain
                }
            }
            if {$gain > $most} {
                set best $candidate
                set most $gain
            }
        }
        if {$best eq ""} break
        lappend region_centres $best
        foreach member [dict get $covers $best] {
            dict incr reached $member
        }
    }
    puts [format "spares: region %s, %d registers, %d groups (%d of the cover, a share of %d)" $region \
        [llength $members] [llength $region_centres] $cover_groups $share]
    foreach centre $region_centres {
        lappend centres [list $region {*}[candidate_place $centre]]
    }
}

# the next free x at or after x on the row at y for a cell of this width, with the gap on both sides, or "" past
# the row's spans
proc next_free {y x width} {
    set gap [dbu $::spare_gap]
    set site [dbu $::site_width]
    while {1} {
        set inside 0
        foreach span [dict get $::row_spans $y] {
            lassign $span x1 x2
            if {$x < $x1} {
                set x $x1
            }
            if {$x >= $x1 && $x + $width <= $x2} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return ""
        }
        set moved 0
        if {[dict exists $::obstacles $y]} {
            foreach obstacle [dict get $::obstacles $y] {
                lassign $obstacle o1 o2
                if {$x < $o2 + $gap && $x + $width + $gap > $o1} {
                    set x [expr {$o2 + $gap}]
                    set x [expr {$x1 + int(ceil(double($x - $x1) / $site)) * $site}]
                    set moved 1
                }
            }
        }
        if {!$moved} {
            return $x
        }
    }
}

# places for the group's cells in two rows from (x, y): a list of {role master x y}, or "" if they do not fit
# within the reach
proc group_places {x y rows_of_cells} {
    set places {}
    set row_y $y
    foreach cells $rows_of_cells {
        if {![dict exists $::rows_by_y $row_y]} {
            return ""
        }
        set row [dict get $::rows_by_y $row_y]
        set origin [lindex [$row getOrigin] 0]
        set site [dbu $::site_width]
        set cursor [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
        foreach {role master_name} $cells {
            set width [[[ord::get_db] findMaster $master_name] getWidth]
            set at [next_free $row_y $cursor $width]
            if {$at eq "" || $at - $x > [dbu 80.0]} {
                return ""
            }
            lappend places [list $role $master_name $at $row_y]
            set cursor [expr {$at + $width + [dbu $::spare_gap]}]
        }
        set row_y [expr {$row_y + [dbu $::row_height]}]
    }
    return $places
}

# The group's cells in two rows of about equal width, each row led by a flip-flop.
set group_rows [list {} {}]
set widths {0 0}
foreach {role master_name} [concat $spare_tie_role $tie_master $spare_group_cells] {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    if {[regexp {^dff} $role]} {
        set row [expr {[string index $role end] % 2}]
    }
    lset group_rows $row [concat [lindex $group_rows $row] [list $role $master_name]]
    lset widths $row [expr {[lindex $widths $row] + $width}]
}

set group_half_width [expr {[um [tcl::mathfunc::max {*}$widths]] / 2 + 6 * $spare_gap}]
set report [open $flow_dir/reports/spares.txt w]
puts $report "# group region x_um y_um cells"
set group 0
set spare_cells 0
# Groups go in at their centres, and then again for the registers that the groups as placed leave beyond reach,
# since a group stands at the emptiest place near its centre.
set placed_centres {}
set queue $centres
set pass 0
while {1} {
    foreach centre $queue {
        lassign $centre region cx cy
        # the emptiest place near the centre where the group fits, within 40 um, else 80
        set best ""
        set best_load Inf
        foreach window {40.0 80.0} {
            for {set dx -$window} {$dx <= $window} {set dx [expr {$dx + $bin_width}]} {
                for {set dy -$window} {$dy <= $window} {set dy [expr {$dy + 2 * $row_height}]} {
                    set x [dbu [expr {$cx + $dx - $group_half_width}]]
                    set y_want [dbu [expr {$cy + $dy}]]
                    set y ""
                    dict for {row_y row} $rows_by_y {
                        if {$row_y >= $y_want - [dbu $row_height] && $row_y < $y_want + [dbu $row_height]} {
                            set y $row_y
                            break
                        }
                    }
                    if {$y eq ""} continue
                    set places [group_places $x $y $group_rows]
                    if {$places eq ""} continue
                    set load 0.0
                    set first [um [lindex $places 0 2]]
                    for {set bx $first} {$bx < $first + 60.0} {set bx [expr {$bx + $bin_width}]} {
                        set key "[expr {int($bx / $bin_width)}],[expr {int([um $y] / (2 * $row_height))}]"
                        if {[info exists spare_density($key)]} {
                            set load [expr {$load + $spare_density($key)}]
                        }
                    }
                    # the cells already there, as a share of the place, against the distance from the centre
                set load [expr {$load / (60.0 * 2 * $row_height) + hypot($dx, $dy) / 40.0}]
                    if {$load < $best_load} {
                        set best $places
                        set best_load $load
                    }
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} {
            error "spares: no free place for a group near ([format %.0f $cx], [format %.0f $cy]) um"
        }
        set prefix [format "spare_g%02d" $group]
        set lo_net [odb::dbNet_create $block ${prefix}_lo]
        # the nearest register of the core clock with a reset gives the flip-flops their reset and scan enable
        lassign [lindex $best 0] - - gx gy
        set nearest ""
        set nearest_distance Inf
        foreach entry $core_resets {
            lassign $entry rx ry inst
            set distance [expr {abs($rx - [um $gx]) + abs($ry - [um $gy])}]
            if {$distance < $nearest_distance} {
                set nearest $inst
                set nearest_distance $distance
            }
        }
        set cells {}
        foreach place $best {
            lassign $place role master_name x y
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$role]
            set row [dict get $rows_by_y $y]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend obstacles $y [list $x [expr {$x + [$master getWidth]}]]
            lappend cells $role
            # Each group has a tie of its own, so that freeing a spare input later cuts a branch of that group's
            # net alone.
            if {$role eq $spare_tie_role} {
                [$inst findITerm LO] connect $lo_net
                $inst setDoNotTouch 1
                continue
            }
            incr spare_cells
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
                # A flip-flop takes the reset of the nearest core register behind the reset synchronizer, so that a
                # change that uses it resets with the logic round it.
                switch $pin {
                    CLK { $iterm connect $clock_net }
                    RESET_B { $iterm connect [[$nearest findITerm RESET_B] getNet] }
                    SCE { $iterm connect [[$nearest findITerm SCE] getNet] }
                    default { $iterm connect $lo_net }
                }
            }
            if {![regexp {^dff} $role]} {
                $inst setDoNotTouch 1
            }
        }
        $lo_net setDoNotTouch 1
        set xs [lmap place $best { expr {[um [lindex $place 2]]} }]
        set ys [lmap place $best { expr {[um [lindex $place 3]]} }]
        lappend placed_centres [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs] + 5.0}] \
            [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys] + $row_height}]]
        puts $report [format "%d %s %.2f %.2f %s" $group $region [um $gx] [um $gy] [join $cells ,]]
        incr group

    }
    incr pass
    set uncovered {}
    foreach register $registers {
        lassign $register x y
        set near 0
        foreach placed $placed_centres {
            lassign $placed px py
            if {hypot($px - $x, $py - $y) <= $spare_radius - $spare_margin} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend uncovered $register
        }
    }
    puts "spares: pass $pass, [llength $placed_centres] groups, [llength $uncovered] registers beyond\
        [expr {$spare_radius - $spare_margin}] um of every group"
    if {[llength $uncovered] && $pass < 3} {
        set queue [lmap candidate [cover_points $uncovered all] {
            list [clock_region {*}[candidate_place $candidate]] {*}[candidate_place $candidate]}]
        if {[llength $queue]} continue
    }

    # groups within reach of revision 2's changed registers, more at the places that reach most of them
    set near 0
    foreach placed $placed_centres {
        lassign $placed px py
        foreach sink $patch_sinks {
            lassign $sink x y
            if {hypot($px - $x, $py - $y) <= $spare_radius - $spare_margin} {
                incr near
                break
            }
        }
    }
    puts "spares: $near groups within reach of the patch's [llength $patch_sinks] registers"
    if {$near >= $spare_patch_groups} break
    set covers [candidate_covers $patch_sinks all]
    set best ""
    set most 0
    foreach candidate [lsort -integer [dict keys $covers]] {
        lassign [candidate_place $candidate] cx cy
        set free 1
        foreach placed $placed_centres {
            lassign $placed px py
            if {hypot($px - $cx, $py - $cy) < 60.0} {
                set free 0
                break
            }
        }
        if {$free && [llength [dict get $covers $candidate]] > $most} {
            set best $candidate
            set most [llength [dict get $covers $candidate]]
        }
    }
    if {$best eq ""} {
        error "spares: no open place within reach of the patch's registers for another group"
    }
    set queue [list [list [clock_region {*}[candidate_place $best]] {*}[candidate_place $best]]]
}
close $report
global_connect
puts "spares: $group groups, $spare_cells cells and $group ties"
unset -nocomplain spare_density
