# libraries, slow corner; the SRAM views come last, since the first file sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SYNTH_LIBERTY)
foreach view $::env(SYNTH_MACRO_LIBERTY) {
    read_liberty $view
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
set_thread_count $::env(SYNTH_THREADS)

# sources
set options [list -top $::env(SYNTH_TOP)]
foreach folder $::env(SYNTH_INCLUDE) {
    lappend options -include $folder
}
foreach define $::env(SYNTH_DEFINES) {
    lappend options -define $define
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend options -parameter $parameter
    }
}
read_rtl {*}$options {*}$::env(SYNTH_SOURCES)

# registers stay as written and never hold their complement, so that sign-off and the equivalence check pair
# them by name with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# clock gates of the RTL stay, enabled or not
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $::env(SYNTH_STAGES)

# results
set reports $::env(SYNTH_REPORTS)
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cells.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/checks.rpt
report_wns > $reports/wns.rpt
report_tns > $reports/tns.rpt
write_netlist $::env(SYNTH_NETLIST)
