set corner $::env(VIEW_CORNER)
read_db $::env(FLOW_DIR)/7_final.odb
read_liberty $::env(VIEW_LIBERTY)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# the registers that each clock's data ports reach or are driven from
set interfaces {
    clk {
        inputs {hdr_*_valid hdr_*_data[*] cmd_valid cmd_data[*] res_ready evt_ready}
        outputs {hdr_*_ready cmd_ready res_valid res_data[*] evt_valid evt_data[*]}
    }
    apb_pclk {
        inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
        outputs {apb_prdata[*] apb_pready apb_pslverr}
    }
}

# Latency is the clock's arrival at a register's clock pin from its edge at the port, early and late with the
# derates. A register's own figure is taken midway between the two.
proc latency_line {label pins} {
    set early {}
    set late {}
    set middle {}
    foreach pin $pins {
        set low [get_property $pin arrival_min_rise]
        set high [get_property $pin arrival_max_rise]
        lappend early $low
        lappend late $high
        lappend middle [expr {($low + $high) / 2.0}]
    }
    if {![llength $middle]} {
        error "no register clock pin for $label"
    }
    set mean [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    format "%-24s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $pins] [tcl::mathfunc::min {*}$early] $mean \
        [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$middle] - [tcl::mathfunc::min {*}$middle]}]
}

set report [open $::env(CLOCKS_OUT) w]
puts $report "clock latency at $corner (ns), from the routed database with extracted parasitics"
puts $report [format "%-24s %6s %8s %8s %8s %8s" registers count early mean late spread]
dict for {clock ports} $interfaces {
    set clock_pins [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]
        if {![string match *sram* [get_property $cell ref_name]]} {
            dict set clock_pins [get_full_name $cell] $pin
        }
    }
    set reached [concat \
        [get_fanout -from [get_ports [dict get $ports inputs]] -endpoints_only -only_cells] \
        [get_fanin -to [get_ports [dict get $ports outputs]] -startpoints_only -only_cells]]
    set port_pins [dict create]
    foreach cell $reached {
        set name [get_full_name $cell]
        if {[dict exists $clock_pins $name]} {
            dict set port_pins $name [dict get $clock_pins $name]
        }
    }
    puts $report [latency_line "$clock port registers" [dict values $port_pins]]
    puts $report [latency_line "$clock all registers" [dict values $clock_pins]]
}
close $report
