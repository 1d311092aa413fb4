set from_netlist $::env(FLOW_DIR)/1_synth.v
source flow/setup.tcl

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Utilization is taken on the cells that enter placement, the synthesized netlist with its scan flip-flops.
source flow/scan_swap.tcl

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Outline: the die is the core and a margin that keeps the rails of the outer rows inside it. The die takes the
# aspect ratio, and the core the area.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set keepout_area [expr {$keepout_width * $keepout_height}]
set core_area [expr {$outline_growth * ($macro_area + $keepout_area + $outline_cell_area / $utilization)}]
set linear [expr {2 * $margin_x + 2 * $aspect * $margin_y}]
set die_height [expr {($linear + sqrt($linear ** 2 - 4 * $aspect * (4 * $margin_x * $margin_y - $core_area))) / (2 * $aspect)}]
set core_height [snap [expr {$die_height - 2 * $margin_y}] $row_height]
set core_width [snap [expr {$aspect * $die_height - 2 * $margin_x}] $site_width]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_x1 $margin_x
set core_y1 $margin_y
set core_x2 [expr {$margin_x + $core_width}]
set core_y2 [expr {$margin_y + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list $core_x1 $core_y1 $core_x2 $core_y2] \
    -site $site
make_tracks
set_routing_layers -signal $signal_layer_range -clock $clock_layer_range
puts [format "die %.2f x %.2f um (%.4f), core %.2f x %.2f um, cells %.0f um2 (outline sized for %.0f), macros %.0f um2, utilization %.4f" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $cell_area $outline_cell_area $macro_area \
    [expr {$cell_area / ($core_width * $core_height - $macro_area - $keepout_area)}]]

# macros by role
set placed {}
foreach {role match} $macro_roles {
    set macro($role) [find_macro $role]
    lappend placed [$macro($role) getName]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed} {
        error "macro [$inst getName] has no role"
    }
}

foreach {role orientation x_rule y_rule} $macro_places {
    set macro_orient($role) $orientation
}

# a macro's width and height as placed
proc macro_size {role} {
    set master [$::macro($role) getMaster]
    set size [list [um [$master getWidth]] [um [$master getHeight]]]
    if {$::macro_orient($role) in {R90 R270 MXR90 MYR90}} {
        set size [lreverse $size]
    }
    return $size
}

# a pin whose net reaches something else
proc joined {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# Connected north and south met4 pins of a placed macro on a reserved track, weighed ten times, and beside one.
proc pins_on_reserved {inst} {
    set on [expr {$::reserved_width / 2.0 + 0.19}]
    set near [expr {$::reserved_width / 2.0 + 0.3 + 0.19}]
    set outline [$inst getBBox]
    set count 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![joined $iterm] || [$mterm getSigType] in {POWER GROUND}} continue
        set geometry [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        if {[[$geometry getTechLayer] getName] ne $::reserved_layer} continue
        set box [$iterm getBBox]
        if {[$box yMin] > [$outline yMin] + [dbu 2.0] && [$box yMax] < [$outline yMax] - [dbu 2.0]} continue
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        set phase [expr {fmod($x - $::reserved_offset + 100 * $::reserved_step, $::reserved_step)}]
        set distance [expr {min($phase, $::reserved_step - $phase)}]
        if {$distance < $on} {
            incr count 10
        } elseif {$distance < $near} {
            incr count
        }
    }
    return $count
}

# the lowest top edge at or above a height, and the highest at or below it, that keep the gcell offset
proc top_above {y} {
    expr {ceil(($y - $::macro_top_offset) / $::gcell_pitch - 1e-9) * $::gcell_pitch + $::macro_top_offset}
}
proc top_below {y} {
    expr {floor(($y - $::macro_top_offset) / $::gcell_pitch + 1e-9) * $::gcell_pitch + $::macro_top_offset}
}

# Heights: macros against the south or north core edge first, then the middle ones, centred between the two and
# sharing one bottom edge, then those placed above or below another.
set low_band $core_y1
set high_band $core_y2
foreach {role orientation x_rule y_rule} $macro_places {
    lassign [macro_size $role] width height
    lassign $y_rule kind distance
    switch $kind {
        south {
            set top($role) [top_above [expr {$core_y1 + $distance + $height}]]
            set low_band [expr {max($low_band, $top($role))}]
        }
        north {
            set top($role) [top_below [expr {$core_y2 - $distance}]]
            set high_band [expr {min($high_band, $top($role) - $height)}]
        }
    }
}
set tallest 0.0
foreach {role orientation x_rule y_rule} $macro_places {
    if {[lindex $y_rule 0] eq "middle"} {
        set tallest [expr {max($tallest, [lindex [macro_size $role] 1])}]
    }
}
foreach {role orientation x_rule y_rule} $macro_places {
    lassign [macro_size $role] width height
    lassign $y_rule kind other distance
    switch $kind {
        middle { set top($role) [top_above [expr {($low_band + $high_band - $tallest) / 2.0 + $height}]] }
        above { set top($role) [top_above [expr {$top($other) + $distance + $height}]] }
        below { set top($role) [top_below [expr {$top($other) - [lindex [macro_size $other] 1] - $distance}]] }
    }
}

# Across: from a core edge, or after or before a macro already placed.
foreach {role orientation x_rule y_rule} $macro_places {
    lassign [macro_size $role] width height
    lassign $x_rule kind other distance
    switch $kind {
        west { set left [expr {$core_x1 + $other}]; set direction 1 }
        east { set left [expr {$core_x2 - $other - $width}]; set direction -1 }
        after { set left [expr {$right_of($other) + $distance}]; set direction 1 }
        before { set left [expr {$left_of($other) - $distance - $width}]; set direction -1 }
    }
    set left [expr {$core_x1 + [snap [expr {$left - $core_x1}] $site_width]}]

    # Within one period of the reserved tracks, the shift away from the anchor that leaves the fewest top and
    # bottom pins beside a reserved track, which only met3 can then reach.
    set best {}
    for {set step 0} {$step * $site_width < $reserved_step} {incr step} {
        set shifted [expr {$left + $direction * $step * $site_width}]
        $macro($role) setPlacementStatus PLACED
        place_macro -macro_name [$macro($role) getName] -location [list $shifted [expr {$top($role) - $height}]] \
            -orientation $orientation -exact
        set count [pins_on_reserved $macro($role)]
        if {![llength $best] || $count < [lindex $best 1]} {
            set best [list $shifted $count]
        }
    }
    lassign $best left count
    $macro($role) setPlacementStatus PLACED
    place_macro -macro_name [$macro($role) getName] -location [list $left [expr {$top($role) - $height}]] \
        -orientation $orientation -exact
    $macro($role) setPlacementStatus FIRM
    set left_of($role) $left
    set right_of($role) [expr {$left + $width}]
    puts [format "%s at %.2f %.2f %s, pins on or beside reserved tracks weigh %d" $role $left [expr {$top($role) - $height}] \
        $orientation $count]
}
foreach {role orientation x_rule y_rule} $macro_places {
    set box [$macro($role) getBBox]
    foreach {other orientation_other x_other y_other} $macro_places {
        if {$other eq $role} continue
        set other_box [$macro($other) getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros $role and $other overlap"
        }
    }
}
puts [format "bands: south macros up to %.2f um, north macros from %.2f um" $low_band $high_band]

# keep-out at the core's north-east corner, for cells, and for wires out to the die's edge
set keepout [list [expr {$core_x2 - $keepout_width}] [expr {$core_y2 - $keepout_height}] $core_x2 $core_y2]
lassign $keepout x1 y1 x2 y2
set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
foreach layer_name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $die_width] [dbu $die_height]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box xMax]] > $x1 && [um [$box yMax]] > $y1} {
        error "macro [$inst getName] reaches into the keep-out"
    }
}

# Rows are cut around the macros with their halo and around the keep-out. A piece shorter than the tap rule allows
# would get no tap, so none is kept.
set obstacles [list $keepout]
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        lappend obstacles [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
    }
}

# Channels between macros side by side, and between a macro and the core's edge, narrower than channel_rows_min
# carry wires only, but for the bands that hold the capture registers of a read port facing the core's edge.
set capture_boxes {}
foreach {role side} $capture_bands {
    set box [$macro($role) getBBox]
    dict set capture_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] $side
}
foreach left $boxes {
    lassign $left lx1 ly1 lx2 ly2
    set kept [expr {[dict exists $capture_boxes $left] ? [dict get $capture_boxes $left] : ""}]
    foreach right [concat $boxes [list [list $core_x2 $ly1 $core_x2 $ly2]]] {
        lassign $right rx1 ry1 rx2 ry2
        if {$rx1 < $lx2 || $rx1 - $lx2 >= $channel_rows_min} continue
        set low [expr {max($ly1, $ry1)}]
        set high [expr {min($ly2, $ry2)}]
        if {$high > $low} {
            lappend obstacles [list $lx2 $low $rx1 $high]
        }
    }
    if {$lx1 - $core_x1 < $channel_rows_min} {
        lappend obstacles [list $core_x1 $ly1 $lx1 $ly2]
    }
    if {$ly1 - $core_y1 < $channel_rows_min && $kept ne "south"} {
        lappend obstacles [list $lx1 $core_y1 $lx2 $ly1]
    }
    if {$core_y2 - $ly2 < $channel_rows_min && $kept ne "north"} {
        lappend obstacles [list $lx1 $ly2 $lx2 $core_y2]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y1 [um [$box yMin]]
    set row_y2 [um [$box yMax]]
    set pieces [list [list [um [$box xMin]] [um [$box xMax]]]]
    foreach obstacle $obstacles {
        lassign $obstacle ox1 oy1 ox2 oy2
        if {$oy2 <= $row_y1 || $oy1 >= $row_y2} continue
        set kept {}
        foreach piece $pieces {
            lassign $piece px1 px2
            if {$ox2 <= $px1 || $ox1 >= $px2} {
                lappend kept $piece
                continue
            }
            if {$ox1 > $px1} { lappend kept [list $px1 $ox1] }
            if {$ox2 < $px2} { lappend kept [list $ox2 $px2] }
        }
        set pieces $kept
    }
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [um [$box xMin]] [um [$box xMax]]]} continue
    set name [$row getName]
    set orient [$row getOrient]
    set row_site [$row getSite]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
        lassign $piece px1 px2
        set px1 [expr {ceil($px1 / $site_width) * $site_width}]
        set sites [expr {int(floor(($px2 - $px1) / $site_width + 1e-6))}]
        if {$sites * $site_width < $min_row_length} continue
        odb::dbRow_create $block ${name}_$index $row_site [dbu $px1] [dbu $row_y1] $orient "HORIZONTAL" $sites \
            [$row_site getWidth]
        incr index
    }
}

# Reserved met4 tracks are routing obstructions everywhere but over the macros, whose own obstructions cover them,
# and the keep-out, which is obstructed whole. A macro's met4 pins can only be reached by met4 from outside, since
# the macro closes met3 within 0.3 um of its edge, so where a connected pin lies within spacing of a reserved
# track the obstruction stops pin_access short of that edge.
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set half [expr {$reserved_width / 2.0}]
set near [expr {$half + 0.3 + 0.19}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set outline [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set edge_pins {}
    foreach iterm [$inst getITerms] {
        if {![joined $iterm] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {([um [$pin xMin]] + [um [$pin xMax]]) / 2.0}]
        if {[um [$pin yMin]] <= [lindex $outline 1] + 0.01} {
            lappend edge_pins [list south $x]
        } elseif {[um [$pin yMax]] >= [lindex $outline 3] - 0.01} {
            lappend edge_pins [list north $x]
        }
    }
    lappend blocked [list {*}$outline $edge_pins]
}
set reserved_count 0
set opened 0
for {set track $reserved_offset} {$track + $half <= $die_width} {set track [expr {$track + $reserved_step}]} {
    set spans [list [list 0.0 $die_height]]
    set cuts {}
    if {$track + $half > $x1} {
        lappend cuts [list $y1 $die_height]
    }
    foreach box $blocked {
        lassign $box bx1 by1 bx2 by2 edge_pins
        if {$track + $half <= $bx1 || $track - $half >= $bx2} continue
        foreach pin $edge_pins {
            lassign $pin side x
            if {abs($x - $track) >= $near} continue
            if {$side eq "south"} {
                set by1 [expr {min($by1, [lindex $box 1] - $pin_access)}]
            } else {
                set by2 [expr {max($by2, [lindex $box 3] + $pin_access)}]
            }
            incr opened
        }
        lappend cuts [list $by1 $by2]
    }
    foreach cut $cuts {
        lassign $cut by1 by2
        set kept {}
        foreach span $spans {
            lassign $span sy1 sy2
            if {$by2 <= $sy1 || $by1 >= $sy2} {
                lappend kept $span
                continue
            }
            if {$by1 > $sy1} { lappend kept [list $sy1 $by1] }
            if {$by2 < $sy2} { lappend kept [list $by2 $sy2] }
        }
        set spans $kept
    }
    foreach span $spans {
        lassign $span sy1 sy2
        odb::dbObstruction_create $block $reserved [dbu [expr {$track - $half}]] [dbu $sy1] \
            [dbu [expr {$track + $half}]] [dbu $sy2]
        incr reserved_count
    }
}
puts "reserved $reserved_layer: $reserved_count obstructions, $opened pin accesses left open"

# pins
proc bus_bits {name} {
    set bits {}
    foreach term [$::block getBTerms] {
        set port [$term getName]
        if {[string first "${name}\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> index]} {
            lappend bits [list $index $port]
        }
    }
    lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc port_names {name} {
    if {[$::block findBTerm $name] ne "NULL"} {
        return [list $name]
    }
    set bits [bus_bits $name]
    if {![llength $bits]} {
        error "no port $name"
    }
    return $bits
}

# Pins are spread evenly from one end of a span to the other, taking the layers in turn.
proc place_row {names layers edge from to} {
    set step [expr {($to - $from) / double(max([llength $names] - 1, 1))}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set along [expr {$from + $index * $step}]
        switch $edge {
            west { set location [list 0 $along]; set size [list $::pin_length $width] }
            east { set location [list $::die_width $along]; set size [list $::pin_length $width] }
            south { set location [list $along 0]; set size [list $width $::pin_length] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# a height on an edge: the top or bottom of some macros (the highest top, the lowest bottom) or a share of the core,
# and a distance from it
proc edge_height {rule} {
    lassign $rule kind what distance
    switch $kind {
        top {
            set y $::core_y1
            foreach role $what {
                set y [expr {max($y, [um [[$::macro($role) getBBox] yMax]])}]
            }
        }
        bottom {
            set y $::core_y2
            foreach role $what {
                set y [expr {min($y, [um [[$::macro($role) getBBox] yMin]])}]
            }
        }
        core { set y [expr {$::core_y1 + $what * ($::core_y2 - $::core_y1)}] }
    }
    expr {$y + $distance}
}

# header streams: valid and ready first, then the data from bit 191 down, the streams' bits of one weight together
set west {}
foreach stream $west_streams {
    lappend west ${stream}_valid ${stream}_ready
}
for {set bit 191} {$bit >= 0} {incr bit -1} {
    foreach stream $west_streams {
        lappend west [lindex [port_names ${stream}_data] $bit]
    }
}
place_row $west $west_pin_layers west [edge_height [lindex $west_pin_span 0]] [edge_height [lindex $west_pin_span 1]]

# host, result and event links
set east {}
foreach link $east_links {
    lappend east ${link}_valid ${link}_ready {*}[port_names ${link}_data]
}
place_row $east $horizontal_pin_layer east [edge_height [lindex $east_pin_span 0]] \
    [edge_height [lindex $east_pin_span 1]]

# bus, clocks and test ports, each group in the gap that follows a macro on the south edge
set south_count 0
foreach {role names} $south_gaps {
    set box [$macro($role) getBBox]
    set ports {}
    foreach name $names {
        lappend ports {*}[port_names $name]
    }
    set next $core_x2
    foreach {other orientation x_rule y_rule} $macro_places {
        set other_box [$macro($other) getBBox]
        if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            set next [expr {min($next, [um [$other_box xMin]])}]
        }
    }
    set from [expr {[um [$box xMax]] + 1.0}]
    set to [expr {$next - 1.0}]
    set pitch [um [[[ord::get_db_tech] findLayer $vertical_pin_layer] getPitch]]
    if {[um [$box yMin]] > $core_y1 + 30.0 || ($to - $from) / [llength $ports] < $pitch} {
        error "the gap after $role holds no [llength $ports] pins"
    }
    place_row $ports $vertical_pin_layer south $from $to
    incr south_count [llength $ports]
}

set placed_pins 0
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place"
    }
    incr placed_pins
}
puts "pins: [llength $west] west, [llength $east] east, $south_count south, $placed_pins in all"

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master

# The tap insertion can leave a row piece without a tap or shorter than the rule allows, and such a piece is taken
# away with its taps.
set taps_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        dict lappend taps_by_row [lindex [$inst getLocation] 1] $inst
    }
}
set removed 0
set dropped {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taps {}
    if {[dict exists $taps_by_row [$box yMin]]} {
        foreach inst [dict get $taps_by_row [$box yMin]] {
            set x [lindex [$inst getLocation] 0]
            if {$x >= [$box xMin] && $x < [$box xMax]} {
                lappend taps $inst
            }
        }
    }
    if {![llength $taps] || [um [expr {[$box xMax] - [$box xMin]}]] < $min_row_length} {
        lappend dropped {*}$taps
        odb::dbRow_destroy $row
        incr removed
    }
}
foreach inst [lsort -unique $dropped] {
    odb::dbInst_destroy $inst
}
puts "rows: $removed pieces without a tap or too short taken away"

# a place across the core: a share of it, or the west or east edge of some macros (the lowest west edge, the
# highest east edge), and a distance from it
proc edge_across {rule} {
    lassign $rule kind what distance
    switch $kind {
        left {
            set x $::core_x2
            foreach role $what {
                set x [expr {min($x, [um [[$::macro($role) getBBox] xMin]])}]
            }
        }
        right {
            set x $::core_x1
            foreach role $what {
                set x [expr {max($x, [um [[$::macro($role) getBBox] xMax]])}]
            }
        }
        core { set x [expr {$::core_x1 + $what * ($::core_x2 - $::core_x1)}] }
    }
    expr {$x + $distance}
}

# logic regions and groups, for the band budget
set regions {}
foreach {name rules} $logic_regions {
    lassign $rules west east south north
    set box [list [edge_across $west] [edge_height $south] [edge_across $east] [edge_height $north]]
    lappend regions "\"$name\": \[[join $box {, }]\]"
    puts [format "region %s: %.1f %.1f to %.1f %.1f um" $name {*}$box]
}
set groups {}
foreach {name patterns} $logic_groups {
    set region [dict get $group_regions $name]
    if {[lsearch -exact [dict keys $logic_regions] $region] < 0} {
        error "group $name has no region $region"
    }
    set quoted [join [lmap pattern $patterns { string cat \" $pattern \" }] {, }]
    lappend groups "{\"name\": \"$name\", \"patterns\": \[$quoted\], \"region\": \"$region\"}"
}
set stream [open $flow_dir/2_floorplan.json w]
puts $stream "{\"name\": \"$arrangement\", \"core\": \[$core_x1, $core_y1, $core_x2, $core_y2\],"
puts $stream " \"keepout\": \[$x1, $y1, $x2, $y2\], \"macro_count\": [llength $placed],"
set track_pitch [um [$reserved getPitch]]
puts $stream " \"reserved_every\": [expr {round($reserved_step / $track_pitch)}], \"stripe_pitch\": $stripe_pitch,"
puts $stream " \"stripe_blocked\": [expr {2 * ($stripe_width + $track_pitch)}],"
puts $stream " \"macro_halo\": $macro_halo, \"routing_band_max\": $routing_band_max,"
puts $stream " \"regions\": {[join $regions {, }]},"
puts $stream " \"groups\": \[[join $groups {, }]\]}"
close $stream

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
