# Chains are stitched by location once the cells have places: registers are taken along a serpentine of
# horizontal bands, and the core clock's registers are cut into equal chains while the bus clock's make the last.
set band_height 40.0

proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach name {CLK A} {
            if {[$inst findITerm $name] ne "NULL"} {
                set input [$inst findITerm $name]
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

proc port_term {name} {
    set term [$::block findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    return $term
}

proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($::band_height * $::dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

proc is_first_stage {inst} {
    foreach pattern $::synchronizer_first {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

# registers by clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
    }
    set source [clock_source $clock]
    if {$source ni {clk apb_pclk}} {
        error "[$inst getName] is clocked from '$source'"
    }
    dict lappend domains $source $inst
}

set core_regs [serpentine [dict get $domains clk]]
set bus_regs [serpentine [dict get $domains apb_pclk]]
set core_chains [expr {$scan_chains - 1}]

# the register of a clock nearest to a port, among those not yet taken
proc nearest_to {registers name taken} {
    set box [[port_term $name] getBBox]
    set best ""
    set best_distance Inf
    foreach inst $registers {
        if {[dict exists $taken [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

# The scan ports keep budgets of 10 ns in the functional mode too, so every chain starts and ends at the registers
# of its clock nearest to its ports, taken from any chain, and only those two links leave the chain's band.
set taken {}
set heads {}
set tails {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set registers [expr {$index < $core_chains ? $core_regs : $bus_regs}]
    set head [nearest_to $registers "scan_in\[$index\]" $taken]
    dict set taken [$head getName] 1
    set candidates [lmap inst $registers { expr {[is_first_stage $inst] ? [continue] : $inst} }]
    set tail [nearest_to $candidates "scan_out\[$index\]" $taken]
    dict set taken [$tail getName] 1
    lappend heads $head
    lappend tails $tail
}

# the other registers of each clock, in even shares along the serpentine
set core_regs [lmap inst $core_regs { expr {[dict exists $taken [$inst getName]] ? [continue] : $inst} }]
set bus_regs [lmap inst $bus_regs { expr {[dict exists $taken [$inst getName]] ? [continue] : $inst} }]
set chains {}
set count [llength $core_regs]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $core_regs $first $last]
}
lappend chains $bus_regs

set order [open $flow_dir/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set chain [concat [list [lindex $heads $index]] $chain [list [lindex $tails $index]]]

    # no chain ends on a synchronizer's first stage
    set end [expr {[llength $chain] - 1}]
    for {set back $end} {$back > 0 && [is_first_stage [lindex $chain $back]]} {incr back -1} {}
    if {$back != $end} {
        set moved [lindex $chain $back]
        set chain [concat [lreplace $chain $back $back] [list $moved]]
    }

    set scan_in [port_term "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $net
    }
    foreach inst $chain {
        puts $order "$index [plain_name $inst]"
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [output_net $inst]
    }

    set scan_out [port_term "scan_out\[$index\]"]
    $scan_out disconnect
    $scan_out connect $net
    puts "scan chain $index: [llength $chain] registers"
    incr index
}
close $order

# the ties and buffers that held the scan outputs low are left without loads
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {__(conb|buf)_} [[$inst getMaster] getName]]} continue
        set loads 0
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            lappend outputs $net
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                set loads 1
            }
        }
        if {$loads} continue
        odb::dbInst_destroy $inst
        foreach net $outputs {
            odb::dbNet_destroy $net
        }
        set swept 1
    }
}
