set source $::env(COMPARE_SOURCE)
set port_list $::env(COMPARE_PORTS)

# The flat design is the routed database with its parasitics; the model is the block's Liberty cell alone under a
# top of the same ports.
if {$source eq "flat"} {
    read_db $::env(FLOW_DIR)/7_final.odb
    read_liberty $::env(VIEW_LIBERTY)
    foreach view $::env(MACRO_LIBS) {
        read_liberty $view
    }
} else {
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_WRAPPER)
    link_design $::env(VIEW_WRAPPER_TOP)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The model's delay arcs carry no derate and take the constraints' own, as they will at the chip; its setup and
# hold arcs already hold the block's derates.
if {$source eq "flat"} {
    read_spef $::env(VIEW_SPEF)
}

# Every port counts from its clock's edge at the block's clock port, as the model's arcs do.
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
set all_inputs {}
set all_outputs {}
dict for {clock ports} $interfaces {
    set inputs [get_ports [dict get $ports inputs]]
    set outputs [get_ports [dict get $ports outputs]]
    unset_input_delay -clock [get_clocks $clock] $inputs
    unset_output_delay -clock [get_clocks $clock] $outputs
    set_input_delay 0.0 -clock [get_clocks $clock] $inputs
    set_output_delay 0.0 -clock [get_clocks $clock] $outputs
    lappend all_inputs {*}$inputs
    lappend all_outputs {*}$outputs
}

proc worst_slack {direction port delay} {
    set worst ""
    foreach end [find_timing_paths [expr {$direction eq "in" ? "-from" : "-to"}] [get_ports $port] \
            -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return [list none ""]
    }
    set through_macro ""
    foreach point [get_property $worst points] {
        set pin [get_property $point pin]
        if {![get_property $pin is_port] && [string match *sram* [get_property [get_property $pin instance] ref_name]]} {
            set through_macro sram
        }
    }
    list [format %.4f [get_property $worst slack]] $through_macro
}

# The ports are chosen on the flat design: a few of each interface, and the input and output with the least setup
# slack. The model is then timed on the same ports.
if {$source eq "flat"} {
    set roles [dict create]
    foreach port {hdr_rx0_valid hdr_tx1_data[0] cmd_valid res_ready evt_ready apb_psel apb_pwdata[0]
            hdr_rx0_ready cmd_ready res_valid evt_valid apb_pready apb_prdata[0]} {
        dict set roles $port sample
    }
    foreach {role from_or_to group} [list worst_input -from $all_inputs worst_output -to $all_outputs] {
        set worst [lindex [find_timing_paths $from_or_to $group -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$worst eq ""} {
            error "no timed path for the $role"
        }
        set pin [get_property $worst [expr {$role eq "worst_input" ? "startpoint" : "endpoint"}]]
        dict set roles [get_full_name $pin] $role
    }
    set file [open $port_list w]
    dict for {port role} $roles {
        puts $file "$port $role"
    }
    close $file
}
set file [open $port_list]
set roles [dict create {*}[read $file]]
close $file

set report [open $::env(COMPARE_OUT) w]
dict for {port role} $roles {
    set direction [expr {[get_property [get_ports $port] direction] eq "input" ? "in" : "out"}]
    lassign [worst_slack $direction $port max] setup setup_macro
    lassign [worst_slack $direction $port min] hold hold_macro
    puts $report [format "%-18s %-3s %-12s setup %-9s hold %-9s %s" $port $direction $role $setup $hold \
        [lsort -unique [concat $setup_macro $hold_macro]]]
}
close $report
