source flow/settings.tcl
source $::env(FLOW_DIR)/rules.tcl
set flow_dir $::env(FLOW_DIR)

# timing views, slow and fast; the SRAMs have a typical view only, used at both
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach view $::env(MACRO_LIBS) {
    read_liberty -corner slow $view
    read_liberty -corner fast $view
}

# design
if {[info exists from_def]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach view $::env(MACRO_LEFS) {
        read_lef $view
    }
    read_def $from_def
} elseif {[info exists from_netlist]} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach view $::env(MACRO_LEFS) {
        read_lef $view
    }
    read_verilog $from_netlist
    link_design $::env(TOP)
} else {
    read_db $from_db
}
read_sdc constraints/func.sdc

# wires
source $::env(PLATFORM)/setRC.tcl
# The routed signal nets extract at 0.221 fF per um with the kit's slow-corner rules, where the layer table's met2
# and met3 give 0.176, so placement and the tree repair take the extracted figure with the layers' mean resistance.
set_wire_rc -signal -resistance $signal_wire_resistance -capacitance $signal_wire_capacitance
set_wire_rc -clock -layers {met3 met4}
set_dont_use $::env(DONT_USE)
set_dont_use $layout_dont_use

# padding, before every legalization
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites

# the tie cell breaks npc.2 beside some cells
set_placement_padding -masters $tie_master -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getTrackGrids]]} {
    set_routing_layers -signal $signal_layer_range -clock $clock_layer_range
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

# the one macro of a role in the settings
proc find_macro {role} {
    lassign [dict get $::macro_roles $role] master_name pattern
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro role $role matches [llength $found] instances of $master_name by $pattern"
    }
    return [lindex $found 0]
}

# an instance's name without the escapes of its brackets
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# parasitics of the routed design, extracted with the kit's rules for each corner
proc extract_corners {stage} {
    foreach {layer ohms} $::cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    foreach {corner rules} $::extraction_rules {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $::flow_dir/${stage}_$corner.spef
    }
    foreach {corner rules} $::extraction_rules {
        read_spef -corner $corner $::flow_dir/${stage}_$corner.spef
    }
}

# Signal nets whose routes run more than three times their pins' span and 300 um longer: the detailed router
# takes such detours round a crowded spot, and they break the slew and load limits.
proc detoured_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {[llength $xs] < 2} continue
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[[$net getWire] getLength] > 3 * $span + [dbu 300]} {
            lappend found $net
        }
    }
    return $found
}

# The detoured nets are routed again once the rest stands, which finds them shorter ways.
proc reroute_detours {report} {
    set nets [detoured_nets]
    puts "detoured nets routed again: [llength $nets]"
    if {![llength $nets]} return
    global_route -start_incremental
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
    puts "detailed route: [detailed_route_num_drvs] violations, [llength [detoured_nets]] nets detoured"
}

# slew, load and wire length, with the static inputs free so that their nets are repaired too
proc repair_electrical {args} {
    foreach port $::static_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design {*}$args
    foreach port $::static_ports {
        set_case_analysis 0 [get_ports $port]
    }
}
