set from_db $::env(FLOW_DIR)/3_pdn.odb
source flow/setup.tcl

set core [$block getCoreArea]
set core_x1 [um [$core xMin]]
set core_y1 [um [$core yMin]]
set core_x2 [um [$core xMax]]
set core_y2 [um [$core yMax]]

# macro rows and their extents
foreach {row orientation roles} $macro_rows {
    set row_x1($row) $core_x2
    set row_x2($row) $core_x1
    set row_y1($row) $core_y2
    set row_y2($row) $core_y1
    foreach role $roles {
        set box [[find_macro $role] getBBox]
        set row_x1($row) [expr {min($row_x1($row), [um [$box xMin]])}]
        set row_x2($row) [expr {max($row_x2($row), [um [$box xMax]])}]
        set row_y1($row) [expr {min($row_y1($row), [um [$box yMin]])}]
        set row_y2($row) [expr {max($row_y2($row), [um [$box yMax]])}]
    }
}
set column_x [expr {max($row_x2(south), $row_x2(middle)) + $macro_halo}]
set pocket_x [expr {$row_x2(north) + $macro_halo}]
set keepout_x [expr {$core_x2 - $keepout_width}]
set keepout_y [expr {$core_y2 - $keepout_height}]
set half [expr {($core_y1 + $core_y2) / 2.0}]

# Regions: header queues in the west strip in pin order, the heap in the north-east, the host, result and event
# links in the south-east. Each region's cells start spread over their envelopes, taken in the order given and
# filled from the side named, at the regions' density; the placer then moves them by their wires. A fence would
# close its rows to every other cell and to the buffers, and legalizing into fences moved cells by hundreds of
# microns on this outline.
set west_strip [expr {min($row_x1(south), $row_x1(middle), $row_x1(north))}]
set middle_top [expr {$row_y2(middle) + $macro_halo}]
set envelopes(west) [list [list $core_x1 $core_y1 [expr {$west_strip - $macro_halo}] $core_y2 down]]
set envelopes(north_east) [list \
    [list $pocket_x $middle_top $keepout_x $core_y2 up] \
    [list $keepout_x $middle_top $core_x2 $keepout_y up] \
    [list $column_x $half $core_x2 $middle_top down]]
set envelopes(south_east) [list [list $column_x $core_y1 $core_x2 $half up]]

foreach {name side patterns} $regions {
    set members {}
    foreach pattern $patterns {
        lappend members {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
            [region_members [list $pattern]]]
    }
    if {![llength $members]} {
        error "region $name matches no cell"
    }
    set remaining $members
    foreach envelope $envelopes($side) {
        lassign $envelope x1 y1 x2 y2 fill
        if {![llength $remaining] || $x2 - $x1 < 1.0 || $y2 - $y1 < 1.0} continue
        set area 0.0
        set count 0
        foreach inst $remaining {
            if {$area >= ($x2 - $x1) * ($y2 - $y1) * $region_density} break
            set area [expr {$area + [placed_area $inst]}]
            incr count
        }
        set height [expr {min($y2 - $y1, $area / $region_density / ($x2 - $x1))}]
        set step [expr {sqrt(($x2 - $x1) * $height / $count)}]
        set columns [expr {max(1, int(($x2 - $x1) / $step))}]
        set index 0
        foreach inst [lrange $remaining 0 [expr {$count - 1}]] {
            set x [expr {$x1 + ($index % $columns + 0.5) * $step}]
            set rise [expr {($index / $columns + 0.5) * $step}]
            set y [expr {$fill eq "up" ? $y1 + $rise : $y2 - $rise}]
            $inst setLocation [dbu $x] [dbu $y]
            $inst setPlacementStatus PLACED
            incr index
        }
        set remaining [lrange $remaining $count end]
    }
    if {[llength $remaining]} {
        puts "region $name: [llength $remaining] cells beyond its envelopes"
    }
    puts "region $name: [llength $members] cells"
}

# The channels between stacked rows carry wires, capture and write registers and buffers only: soft blockages
# keep the placer's logic out, and legalization still places the registers moved there below.
set channels [list \
    [list $west_strip $row_y2(south) [expr {$column_x - $macro_halo}] $row_y1(middle)] \
    [list $west_strip $row_y2(middle) [expr {$pocket_x - $macro_halo}] $row_y1(north)]]
foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
}

# A first placement gives the chains and the repair of long nets their places; the reset and scan enable
# trees are built there, ahead of the timing-driven placement, which would otherwise string buffers along them.
global_placement -density $place_density -incremental
source flow/scan_stitch.tcl
# Registers that capture a macro's read data are moved to its pin, since the data comes late in the cycle and
# should travel after the register.
proc pin_side {macro iterm} {
    set box [$iterm getBBox]
    set outline [$macro getBBox]
    set gaps [list \
        south [expr {[$box yMin] - [$outline yMin]}] north [expr {[$outline yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$box xMax]}]]
    lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

proc move_to_pin {inst macro iterm} {
    set box [$iterm getBBox]
    set outline [$macro getBBox]
    set gap [dbu [expr {$::macro_halo + 1.0}]]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch [pin_side $macro $iterm] {
        south { set y [expr {[$outline yMin] - $gap - $height}] }
        north { set y [expr {[$outline yMax] + $gap}] }
        west { set x [expr {[$outline xMin] - $gap - $width}] }
        east { set x [expr {[$outline xMax] + $gap}] }
    }
    $inst setLocation $x $y
}

# the one cell that a net drives, or none
proc only_load {net skip} {
    set loads {}
    foreach other [$net getITerms] {
        if {[$other getInst] ne $skip && ![$other isOutputSignal]} {
            lappend loads $other
        }
    }
    expr {[llength $loads] == 1 && ![llength [$net getBTerms]] ? [lindex $loads 0] : ""}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# A read bit reaches its register straight or through the register's hold multiplexer.
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set load [only_load $net $inst]
        if {$load eq ""} continue
        set cells [list [$load getInst]]
        if {![regexp {^sky130_fd_sc_hd__se?df} [[[$load getInst] getMaster] getName]]} {
            set through [output_of [$load getInst]]
            set load [expr {$through eq "" ? "" : [only_load $through [$load getInst]]}]
            if {$load eq "" || ![regexp {^sky130_fd_sc_hd__se?df} [[[$load getInst] getMaster] getName]]} continue
            lappend cells [$load getInst]
        }
        if {[[$load getMTerm] getName] ne "D"} continue
        foreach cell $cells {
            move_to_pin $cell $inst $iterm
        }
        incr moved
    }
}
puts "moved $moved capture registers to their macro pins"

estimate_parasitics -placement
buffer_ports

# scan_en is held by case analysis in this mode, and repair would leave its fan-out of every register alone
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

global_placement -timing_driven -routability_driven -density $place_density -incremental


# repair after the moves, and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# timing at placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/reports/4_place_setup.rpt
report_checks -path_delay max -digits 3 > $flow_dir/reports/4_place_worst.rpt

# every endpoint constrained
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "unconstrained endpoints"
}

# congestion, judged by global route
global_route -allow_congestion -congestion_report_file $flow_dir/reports/4_place_congestion.rpt -verbose

write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
write_verilog $flow_dir/4_place.v
