set from_db $::env(FLOW_DIR)/4_place.odb
source flow/setup.tcl
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

# the shift mode's constraints too, so that a name that matches nothing there shows in the log
read_sdc constraints/shift.sdc
read_sdc constraints/func.sdc
if {[info exists ::env(EXTRA_SDC)]} {
    read_sdc $::env(EXTRA_SDC)
}

# unconstrained endpoints, unclocked registers, loops
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

# macros: placed and fixed, inside the core, on the grid, apart from each other and from the keep-out
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [plain_name $inst]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [plain_name $other]"
        }
    }
    set keepout_x [expr {[$core xMax] - [dbu $keepout_width]}]
    set keepout_y [expr {[$core yMax] - [dbu $keepout_height]}]
    if {[$box xMax] > $keepout_x && [$box yMax] > $keepout_y} {
        fail "macro $name reaches into the keep-out"
    }
}
puts "checked [llength $macros] macros"

# standard cells
check_placement -verbose

# supplies: every supply pin on a net of its kind
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {$open_supplies < 20} {
                fail "[plain_name $inst]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins are not on a supply net"
}
foreach net $supply_nets {
    check_power_grid -net $net
}

if {$failures} {
    error "$failures placement checks failed"
}
puts "placement checks done"
