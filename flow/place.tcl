set from_db $::env(FLOW_DIR)/3_pdn.odb
source flow/setup.tcl

# The bands between stacked macros carry the wires that cross the stretch. Soft blockages keep the placer's
# logic out of every such band lower than routing_band_max, and legalization still places the capture registers
# that are moved there below.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
set channels 0
foreach low $boxes {
    lassign $low lx1 ly1 lx2 ly2
    foreach high $boxes {
        lassign $high hx1 hy1 hx2 hy2
        if {$hy1 <= $ly2 || $hy1 - $ly2 > $routing_band_max} continue
        set x1 [expr {max($lx1, $hx1)}]
        set x2 [expr {min($lx2, $hx2)}]
        if {$x2 <= $x1} continue
        set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu [expr {$ly2 + $macro_halo}]] [dbu $x2] \
            [dbu [expr {$hy1 - $macro_halo}]]]
        $blockage setSoft
        incr channels
    }
}
puts "soft blockages over $channels channel stretches"

# A first placement gives the chains and the repair of long nets their places; the reset and scan enable
# trees are built there, ahead of the timing-driven placement, which would otherwise string buffers along them.
global_placement -density $place_density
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

# the place of a cell of this master just outside the macro, beside the pin
proc pin_location {master macro iterm} {
    set box [$iterm getBBox]
    set outline [$macro getBBox]
    set gap [dbu [expr {$::macro_halo + 1.0}]]
    set width [$master getWidth]
    set height [$master getHeight]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch [pin_side $macro $iterm] {
        south { set y [expr {[$outline yMin] - $gap - $height}] }
        north { set y [expr {[$outline yMax] + $gap}] }
        west { set x [expr {[$outline xMin] - $gap - $width}] }
        east { set x [expr {[$outline xMax] + $gap}] }
    }
    list $x $y
}

proc move_to_pin {inst macro iterm} {
    $inst setLocation {*}[pin_location [$inst getMaster] $macro $iterm]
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

# one tie cell beside each load
repair_tie_fanout -separation 1 ${tie_master}/LO
repair_tie_fanout -separation 1 ${tie_master}/HI

estimate_parasitics -placement
buffer_ports
repair_electrical

global_placement -timing_driven -routability_driven -density $place_density -incremental

# The timing-driven placement pulls some capture registers far from their macro, level 9's up to 770 um, while a
# macro output drives 27.6 fF at most. Such an output gets a buffer beside its pin.
set pin_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set pin_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set farthest 0
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} continue
            set load_box [[$load getInst] getBBox]
            set farthest [expr {max($farthest, abs([$load_box xMin] - [$box xMin]) + abs([$load_box yMin] - [$box yMin]))}]
        }
        if {$farthest < [dbu 100.0]} continue
        lassign [pin_location $pin_buffer_master $inst $iterm] x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
            -location [list [um $x] [um $y]] -buffer_name macro_out -net_name macro_out
        incr pin_buffers
    }
}
puts "buffered $pin_buffers macro outputs beside their pins"


# Spare cells go in once the timing-driven placement has moved the registers, and are legalized with the rest,
# with their padding. Their flip-flops join the chains when these are ordered behind the tree.
source flow/spares.tcl
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# repair after the moves, and legalization, the static inputs free again, because the timing-driven placement
# spreads their loads and a leaf of the scan enable's tree had come to drive 320 scan enables at 4.2 ns of slew
estimate_parasitics -placement
repair_electrical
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
