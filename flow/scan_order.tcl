# Scan chains ordered by clock leaf, once the tree stands: the registers of one leaf are consecutive, each next
# the nearest of its leaf to the one before, and the leaves follow the tree's order, depth first, the latest
# subtree first among siblings, so that most links join two registers of one leaf and the rest run from a leaf to
# one that the clock reaches no later, which takes their hold from the clock-to-output delay. Each chain keeps its
# ports and the start and end registers that the placement stage chose beside them. The seven chains of the core
# clock take equal shares of its leaf order, within one register, and the bus clock's registers stay alone in
# theirs. The order goes to reports/scan_chains.txt as before.

proc is_register {inst} {
    regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]
}

proc clock_output {inst} {
    foreach name {GCLK X Y} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# the clock arrival of every register at the slow corner, from the placement's estimate
set arrival [dict create]
foreach pin [get_pins */CLK] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![is_register $inst]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "-INF" || $value eq "INF"} {
        error "scan order: [$inst getName] has no clock arrival"
    }
    dict set arrival [$inst getName] $value
}

# The tree below a net as nested lists: {leaf DRIVER REGISTERS} or {node MEAN CHILDREN}, each child with the mean
# arrival of its registers.
proc subtree {net} {
    set registers {}
    set children {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend registers $inst
        } elseif {![[$inst getMaster] isBlock]} {
            set out [clock_output $inst]
            if {$out ne ""} {
                set child [subtree $out]
                if {[llength [lindex $child 2]]} {
                    lappend children $child
                }
            }
        }
    }
    set values {}
    foreach register $registers {
        lappend values [dict get $::arrival [$register getName]]
    }
    foreach child $children {
        lappend values [lindex $child 1]
    }
    set mean [expr {[llength $values] ? [::tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
    if {[llength $registers]} {
        # a leaf may also drive a further buffer, whose subtree follows its own registers
        set leaf [list leaf $mean $registers [net_driver $net]]
        if {![llength $children]} {
            return $leaf
        }
        lappend children $leaf
    }
    list node $mean [lsort -real -decreasing -index 1 $children]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# the leaves in the tree's order, each as {DRIVER REGISTERS}
proc leaves_in_order {tree} {
    lassign $tree kind mean body driver
    if {$kind eq "leaf"} {
        return [list [list $driver $body]]
    }
    set found {}
    foreach child $body {
        lappend found {*}[leaves_in_order $child]
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [$box xCenter] [$box yCenter]
}

# a leaf's registers by position: each the nearest to the one before, starting nearest to (x, y)
proc by_position {registers x y} {
    set left $registers
    set ordered {}
    while {[llength $left]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach inst $left {
            lassign [centre $inst] rx ry
            set distance [expr {abs($rx - $x) + abs($ry - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered $inst
        lassign [centre $inst] x y
    }
    return $ordered
}

# the register that a scan input reaches and the one that reaches a scan output, through buffers and inverter
# pairs
proc chain_head {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                return $inst
            }
            if {[regexp {__(buf|clkbuf|dlygate|inv|clkinv)[a-z0-9]*_} [[$inst getMaster] getName]]} {
                set next [clock_output $inst]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "scan order: scan_in\[$index\] reaches no register"
}

proc chain_tail {index} {
    set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[is_register $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan order: no register reaches scan_out\[$index\]"
}

set core_chains [expr {$scan_chains - 1}]
set heads {}
set tails {}
set ends [dict create]
for {set index 0} {$index < $scan_chains} {incr index} {
    set head [chain_head $index]
    set tail [chain_tail $index]
    lappend heads $head
    lappend tails $tail
    dict set ends [$head getName] 1
    dict set ends [$tail getName] 1
}

# each clock's registers in leaf order, the chains' ends left out
set orders {}
foreach clock_port {clk apb_pclk} {
    set tree [subtree [[$block findBTerm $clock_port] getNet]]
    set ordered {}
    lassign [centre [lindex $heads [expr {$clock_port eq "clk" ? 0 : $scan_bus_chain}]]] x y
    set leaves 0
    foreach leaf [leaves_in_order $tree] {
        lassign $leaf driver registers
        set registers [lmap inst $registers { expr {[dict exists $ends [$inst getName]] ? [continue] : $inst} }]
        if {![llength $registers]} continue
        set registers [by_position $registers $x $y]
        lappend ordered {*}$registers
        lassign [centre [lindex $registers end]] x y
        incr leaves
    }
    puts "scan order: $clock_port, [llength $ordered] registers on $leaves leaves"
    dict set orders $clock_port $ordered
}

# The core clock's order cut into equal parts, and each part given to the chain whose ends lie nearest to its
# own, over every assignment.
set core_order [dict get $orders clk]
set count [llength $core_order]
set parts {}
for {set part 0} {$part < $core_chains} {incr part} {
    lappend parts [lrange $core_order [expr {$part * $count / $core_chains}] \
        [expr {($part + 1) * $count / $core_chains - 1}]]
}
proc link_length {from to} {
    lassign [centre $from] x1 y1
    lassign [centre $to] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}
set cost [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    for {set part 0} {$part < $core_chains} {incr part} {
        dict set cost $chain,$part [expr {[link_length [lindex $heads $chain] [lindex $parts $part 0]] \
            + [link_length [lindex $parts $part end] [lindex $tails $chain]]}]
    }
}
set best_total Inf
set best_assignment {}
proc assign {chain used total assignment} {
    if {$total >= $::best_total} return
    if {$chain == $::core_chains} {
        set ::best_total $total
        set ::best_assignment $assignment
        return
    }
    for {set part 0} {$part < $::core_chains} {incr part} {
        if {$part in $used} continue
        assign [expr {$chain + 1}] [concat $used $part] [expr {$total + [dict get $::cost $chain,$part]}] \
            [concat $assignment $part]
    }
}
assign 0 {} 0 {}

set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [concat [list [lindex $heads $chain]] [lindex $parts [lindex $best_assignment $chain]] \
        [list [lindex $tails $chain]]]
}
lappend chains [concat [list [lindex $heads $scan_bus_chain]] [dict get $orders apb_pclk] \
    [list [lindex $tails $scan_bus_chain]]]

# the new links: each register's scan input on the net of the one before
proc q_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}
set order_file [open $flow_dir/reports/scan_chains.txt w]
set index 0
set same_leaf 0
set links 0
foreach chain $chains {
    set before ""
    foreach inst $chain {
        puts $order_file "$index [plain_name $inst]"
        if {$before ne ""} {
            set scd [$inst findITerm SCD]
            set net [q_net $before]
            if {[$scd getNet] ne $net} {
                # a spare flip-flop's scan input leaves its group's tie, both kept from optimization
                set held [list $inst [$scd getNet] $net]
                set kept [lmap object $held { expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]} }]
                foreach object $kept {
                    $object setDoNotTouch 0
                }
                $scd disconnect
                $scd connect $net
                foreach object $kept {
                    $object setDoNotTouch 1
                }
            }
            incr links
            if {[[$inst findITerm CLK] getNet] eq [[$before findITerm CLK] getNet]} {
                incr same_leaf
            }
        }
        set before $inst
    }
    puts "scan order: chain $index, [llength $chain] registers"
    incr index
}
close $order_file
puts "scan order: $same_leaf of $links links join registers of one leaf"

# buffers that served the old links only are left without loads
set swept 1
set removed 0
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {__(buf|dlygate|clkdlybuf)[a-z0-9]*_} [[$inst getMaster] getName]]} continue
        if {[regexp {^clkbuf_} [$inst getName]]} continue
        set output [clock_output $inst]
        if {$output eq ""} continue
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set swept 1
        incr removed
    }
}
puts "scan order: $removed buffers of the old links removed"
