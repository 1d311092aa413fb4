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

# west strip, wide enough for the header queues at the regions' density
set header_area 0.0
foreach {name side patterns} $regions {
    if {$side ne "west"} continue
    foreach inst [region_members $patterns] {
        set header_area [expr {$header_area + [placed_area $inst]}]
    }
}
set west_strip [expr {max($west_strip_min, $header_area / $region_density / $core_height) + $macro_halo}]
set west_strip [expr {ceil($west_strip / $site_width) * $site_width}]
puts [format "west strip %.2f um for %.0f um2 of header queues" $west_strip $header_area]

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

# row heights and the channels that the three rows leave
set stacked 0.0
foreach {row orientation roles} $macro_rows {
    set tallest 0.0
    foreach role $roles {
        set tallest [expr {max($tallest, [um [[$macro($role) getMaster] getHeight]])}]
    }
    set row_tall($row) $tallest
    set stacked [expr {$stacked + $tallest}]
}
set spare [expr {$core_height - $stacked}]
foreach {channel share} $channel_shares {
    set channel_height($channel) [expr {$spare * $share}]
}
puts [format "rows %.2f um, channels %s um" $stacked [join [lmap {channel share} $channel_shares {
    format "%s %.1f" $channel $channel_height($channel)}] ", "]]

# Rows are stacked from the south edge. Each macro's top edge then moves to the nearest gcell line plus the
# offset, and a row in R0 lines up its tops while one in MX lines up its bottoms, so that the read ports of the
# two lower rows face one straight channel.
set floor [expr {$core_y1 + $channel_height(south)}]
foreach {row orientation roles} $macro_rows {
    set x [expr {$core_x1 + $west_strip}]
    foreach role $roles {
        set master [$macro($role) getMaster]
        set width [um [$master getWidth]]
        set height [um [$master getHeight]]
        if {$orientation eq "R0"} {
            set y [expr {$floor + $row_tall($row) - $height}]
        } else {
            set y $floor
        }
        set top [expr {$y + $height}]
        set top [expr {round(($top - $macro_top_offset) / $gcell_pitch) * $gcell_pitch + $macro_top_offset}]
        set y [expr {$top - $height}]
        set x [expr {$core_x1 + [snap [expr {$x - $core_x1}] $site_width]}]
        place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation $orientation -exact
        $macro($role) setPlacementStatus FIRM
        set x [expr {$x + $width + $macro_gap}]
    }
    set floor [expr {$floor + $row_tall($row)}]
    switch $row {
        south { set floor [expr {$floor + $channel_height(middle)}] }
        middle { set floor [expr {$floor + $channel_height(north)}] }
    }
}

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

proc place_row {names layer edge from to} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [um [$tech_layer getWidth]]
    set count [llength $names]
    set step [expr {($to - $from) / double(max($count - 1, 1))}]
    set index 0
    foreach name $names {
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

set west {}
foreach stream $west_streams {
    lappend west {*}[lreverse [port_names ${stream}_data]] ${stream}_valid ${stream}_ready
}
place_row $west $horizontal_pin_layer west [expr {$core_y2 - $corner_clearance}] [expr {$core_y1 + $corner_clearance}]

set east {}
foreach link $east_links {
    lappend east ${link}_valid ${link}_ready {*}[port_names ${link}_data]
}
place_row $east $horizontal_pin_layer east [expr {$core_y1 + $corner_clearance}] [expr {$core_y1 + $core_height / 2.0 - $corner_clearance}]

set south {}
foreach name $south_ports {
    lappend south {*}[port_names $name]
}
set column 0.0
foreach {row orientation roles} $macro_rows {
    if {$row eq "north"} continue
    foreach role $roles {
        set column [expr {max($column, [um [[$macro($role) getBBox] xMax]])}]
    }
}
place_row $south $vertical_pin_layer south [expr {$column + $corner_clearance}] [expr {$core_x2 - $corner_clearance}]

set placed_pins 0
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place"
    }
    incr placed_pins
}
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south, $placed_pins in all"

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master

# scan flops in place of plain ones
source flow/scan_swap.tcl

write_db $flow_dir/2_floorplan.odb
write_def $flow_dir/2_floorplan.def
