set from_db $::env(ECO_START)
source flow/setup.tcl
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# the clocks run through the routed trees, and the port budgets count from their mean arrival
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set stage $::env(FLOW_STAGE)
source $::env(ECO_PATCH)

# instances and nets by their names in the netlists, without escapes
set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain_name $inst] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [string map {\\ {}} [$net getName]] $net
}

proc find_net {name} {
    if {![dict exists $::nets $name]} {
        dict set ::nets $name [odb::dbNet_create $::block $name]
    }
    dict get $::nets $name
}

# every start cell and its place, to find what the patch and the repairs changed
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The dead cells come off first. Their nets, and those of the pins that change, are routed again or removed.
set touched {}
foreach name $eco_remove {
    set inst [dict get $instances $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
    odb::dbInst_destroy $inst
    dict unset instances $name
}

# the copied cones
set added {}
foreach cell $eco_add {
    lassign $cell cell_name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $cell_name]
    dict set instances $cell_name $inst
    foreach {pin name} $pins {
        set net [find_net $name]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend added $inst
}

# the changed registers read their new cones
foreach change $eco_reconnect {
    lassign $change inst_name pin_name net_name
    set inst [dict get $instances $inst_name]
    set iterm [$inst findITerm $pin_name]
    set old [$iterm getNet]
    $iterm disconnect
    dict set touched [$old getName] $old
    set net [find_net $net_name]
    $iterm connect $net
    dict set touched [$net getName] $net
}
global_connect

# nets that lost every pin
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}
puts "$stage: [llength $eco_remove] cells removed, [llength $added] added, [llength $eco_reconnect] pins reconnected"

# A new cell that feeds a register starts beside it. Any other starts at the mean place of the drivers of its
# inputs and of the start cells that it feeds, taken in order from the inputs, so that a cone gathers by what it
# reads and only its result travels to the register.
proc start_place {inst spots} {
    # a cell that feeds a register goes beside it
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            set neighbour [$other getInst]
            if {[$other isInputSignal] && [dict exists $::start_cells [$neighbour getName]]
                && [[$neighbour getMaster] isSequential]} {
                return [$neighbour getLocation]
            }
        }
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] ne "SIGNAL"} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            if {$output} {
                if {![$other isInputSignal] || [dict exists $spots [$neighbour getName]]
                    || ![dict exists $::start_cells [$neighbour getName]]} continue
                lassign [$neighbour getLocation] x y
            } else {
                if {![$other isOutputSignal]} continue
                if {[dict exists $spots [$neighbour getName]]} {
                    set spot [dict get $spots [$neighbour getName]]
                    if {![llength $spot]} {
                        return {}
                    }
                    lassign $spot x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
            }
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set spots {}
foreach inst $added {
    dict set spots [$inst getName] {}
}
set waiting $added
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        set spot [start_place $inst $spots]
        if {[llength $spot]} {
            dict set spots [$inst getName] $spot
        } else {
            lappend next $inst
        }
    }
    if {[llength $next] == [llength $waiting]} {
        error "$stage: [llength $next] new cells read only one another"
    }
    set waiting $next
}
foreach inst $added {
    $inst setLocation {*}[dict get $spots [$inst getName]]
}

source flow/eco_steps.tcl

# The padding is kept by the fill beside each padded cell, and cleared for the checks, as in the final stage.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters [concat $padded_masters [list $tie_master]] -left 0 -right 0
place_cells $added $touched
puts "$stage: [llength $fill_removed] fill cells gave way, $fill_added added"

# The nets to route lose their wires, with those whose low wires cross a new cell, so that its pins have a way in.
set nets_routed [dict merge $touched [changed_nets]]
set crossing {}
foreach inst $added {
    set box [$inst getBBox]
    foreach name [dict keys [crossing_nets [$box xMin] [$box yMin] [$box xMax] [$box yMax] $nets_routed]] {
        dict set crossing $name [$block findNet $name]
    }
}
puts "$stage: [dict size $crossing] more nets cross the new cells"
set nets_routed [dict merge $nets_routed $crossing]
puts "$stage: [dict size $nets_routed] nets to route"

route_nets $nets_routed patch
write_db $flow_dir/${stage}.odb
set report [open $flow_dir/reports/${stage}_fill.txt w]
puts $report [join [lsort $fill_removed] "\n"]
close $report
