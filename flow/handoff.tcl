set from_db $::env(FLOW_DIR)/7_final.odb
source flow/setup.tcl
set handoff $::env(HANDOFF_DIR)

# abstract; its obstructions are laid anew from the keep-out and the reserved tracks
write_abstract_lef -bloat_occupied_layers $handoff/xcm_abstract.lef

# netlists: the logic alone, and every cell with its supplies
set physical_masters {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {[regexp {__(fill|tap|decap)} $master]} {
        lappend physical_masters $master
    }
}
if {![llength $physical_masters]} {
    error "the routed database holds no fill or tap cell"
}
write_verilog -remove_cells $physical_masters $handoff/xcm.v
write_verilog -include_pwr_gnd $handoff/xcm_physical.v

# Pins by edge, in order along it: north to south on the west and east edges, west to east on the south and north
# edges. The supply straps on met5 follow.
set edges {west east south north supply}
set die [$block getDieArea]
set pins {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            if {[[$term getNet] isSpecial]} {
                lassign [list supply [expr {-$y1}]] edge place
            } elseif {$x1 <= [$die xMin]} {
                lassign [list west [expr {-$y1}]] edge place
            } elseif {$x2 >= [$die xMax]} {
                lassign [list east [expr {-$y1}]] edge place
            } elseif {$y1 <= [$die yMin]} {
                lassign [list south $x1] edge place
            } elseif {$y2 >= [$die yMax]} {
                lassign [list north $x1] edge place
            } else {
                error "pin [$term getName] lies inside the die"
            }
            lappend pins [list [lsearch $edges $edge] $place [$term getName] [string tolower [$term getIoType]] \
                [[$box getTechLayer] getName] [format "%.3f %.3f %.3f %.3f" [um $x1] [um $y1] [um $x2] [um $y2]]]
        }
    }
}
set file [open $handoff/xcm_pins.txt w]
puts $file [format "%-6s %5s  %-20s %-6s %-5s %s" edge order pin dir layer "x1 y1 x2 y2 (um)"]
set count [dict create]
foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin edge_index place name direction layer box
    set edge [lindex $edges $edge_index]
    dict incr count $edge
    puts $file [format "%-6s %5d  %-20s %-6s %-5s %s" $edge [dict get $count $edge] $name $direction $layer $box]
}
close $file
puts "pins: [join [lmap edge $edges { expr {[dict exists $count $edge] ? "$edge [dict get $count $edge]" : "$edge 0"} }] {, }]"
