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
if {[info exists from_netlist]} {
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
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_dont_use $::env(DONT_USE)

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
