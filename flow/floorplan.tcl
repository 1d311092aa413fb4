set from_netlist $::env(FLOW_DIR)/1_synth.v
source flow/setup.tcl

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# cell and macro area of the synthesized netlist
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
set core_area [expr {$macro_area + $keepout_area + $cell_area / $utilization}]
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
puts [format "die %.2f x %.2f um (%.4f), core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.4f" \
    $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $cell_area $macro_area \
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

proc macro_size {role} {
    set master [$::macro($role) getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

# the lowest top edge at or above a height, and the highest at or below it, that keep the gcell offset
proc top_above {y} {
    expr {ceil(($y - $::macro_top_offset) / $::gcell_pitch - 1e-9) * $::gcell_pitch + $::macro_top_offset}
}
proc top_below {y} {
    expr {floor(($y - $::macro_top_offset) / $::gcell_pitch + 1e-9) * $::gcell_pitch + $::macro_top_offset}
}

# Heights: the south row sits as low and the north row as high as their outer channels allow, and the middle row
# is centred between them, its macros sharing one bottom edge.
set low_band $core_y1
set high_band $core_y2
foreach {row edge clearance members} $macro_rows {
    foreach {role orientation gap} $members {
        lassign [macro_size $role] width height
        switch $row {
            south {
                set top($role) [top_above [expr {$core_y1 + $outer_channel_min + $height}]]
                set low_band [expr {max($low_band, $top($role))}]
            }
            north {
                set top($role) [top_below [expr {$core_y2 - $outer_channel_min}]]
                set high_band [expr {min($high_band, $top($role) - $height)}]
            }
        }
    }
}
foreach {row edge clearance members} $macro_rows {
    if {$row ne "middle"} continue
    set tallest 0.0
    foreach {role orientation gap} $members {
        set tallest [expr {max($tallest, [lindex [macro_size $role] 1])}]
    }
    set bottom [expr {($low_band + $high_band - $tallest) / 2.0}]
    foreach {role orientation gap} $members {
        set top($role) [top_above [expr {$bottom + [lindex [macro_size $role] 1]}]]
    }
}

# Each row runs from its core edge, macro by macro, with the gap that follows each.
foreach {row edge clearance members} $macro_rows {
    set x [expr {$edge eq "west" ? $core_x1 + $clearance : $core_x2 - $clearance}]
    foreach {role orientation gap} $members {
        lassign [macro_size $role] width height
        set left [expr {$edge eq "west" ? $x : $x - $width}]
        set left [expr {$core_x1 + [snap [expr {$left - $core_x1}] $site_width]}]
        place_macro -macro_name [$macro($role) getName] -location [list $left [expr {$top($role) - $height}]] \
            -orientation $orientation -exact
        $macro($role) setPlacementStatus FIRM
        if {$gap ne ""} {
            set x [expr {$edge eq "west" ? $left + $width + $gap : $left - $gap}]
        }
    }
}
puts [format "rows: south up to %.2f um, north from %.2f um, middle band %.2f um" $low_band $high_band \
    [expr {$high_band - $low_band}]]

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
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
            [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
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

# reserved met4 tracks, clear of the macros' pin access and of the keep-out
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set access 1.5
set half [expr {$reserved_width / 2.0}]
set blocked [list $keepout]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[um [$box xMin]] - $access}] [expr {[um [$box yMin]] - $access}] \
            [expr {[um [$box xMax]] + $access}] [expr {[um [$box yMax]] + $access}]]
    }
}
set reserved_count 0
set blocked [lreplace $blocked 0 0 [list $x1 $y1 $die_width $die_height]]
for {set track $reserved_offset} {$track + $half <= $die_width} {set track [expr {$track + $reserved_step}]} {
    set spans [list [list 0.0 $die_height]]
    foreach box $blocked {
        lassign $box bx1 by1 bx2 by2
        if {$track + $half <= $bx1 || $track - $half >= $bx2} continue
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
puts "reserved $reserved_layer: $reserved_count obstructions"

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

# the rows' extents, for the spans of the pins
foreach {row edge clearance members} $macro_rows {
    set row_bottom($row) $core_y2
    set row_top($row) $core_y1
    foreach {role orientation gap} $members {
        set box [$macro($role) getBBox]
        set row_bottom($row) [expr {min($row_bottom($row), [um [$box yMin]])}]
        set row_top($row) [expr {max($row_top($row), [um [$box yMax]])}]
        set next_gap($role) $gap
        set row_of($role) $row
    }
}

# header streams, between the south and north rows
set west {}
foreach stream $west_streams {
    lappend west ${stream}_valid ${stream}_ready
}
for {set bit 191} {$bit >= 0} {incr bit -1} {
    foreach stream $west_streams {
        lappend west [lindex [port_names ${stream}_data] $bit]
    }
}
place_row $west $west_pin_layers west [expr {$row_bottom(north) - $pin_clearance}] \
    [expr {$row_top(south) + $pin_clearance}]

# host, result and event links, beside the middle row up to half the height
set east {}
foreach link $east_links {
    lappend east ${link}_valid ${link}_ready {*}[port_names ${link}_data]
}
place_row $east $horizontal_pin_layer east [expr {$row_top(south) + $pin_clearance}] \
    [expr {($core_y1 + $core_y2) / 2.0 - $pin_clearance}]

# bus, clocks and test ports, each group in the gap that follows a south row macro
set south_count 0
foreach {role names} $south_gaps {
    set box [$macro($role) getBBox]
    set ports {}
    foreach name $names {
        lappend ports {*}[port_names $name]
    }
    set from [expr {[um [$box xMax]] + 1.0}]
    set to [expr {[um [$box xMax]] + $next_gap($role) - 1.0}]
    set pitch [um [[[ord::get_db_tech] findLayer $vertical_pin_layer] getPitch]]
    if {$row_of($role) ne "south" || ($to - $from) / [llength $ports] < $pitch} {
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

# scan flops in place of plain ones
source flow/scan_swap.tcl

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
