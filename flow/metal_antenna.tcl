set flow_dir $::env(FLOW_DIR)
set stage $::env(FLOW_STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}
read_def $::env(METAL_CHECK_DEF)
set block [ord::get_db_block]

# the changed nets only, since every other net is the release's
set names [split [string trim [read [open $::env(METAL_NETS)]]] \n]
set failing {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name is not in $::env(METAL_CHECK_DEF)"
    }
    if {[check_antennas -net $name] > 0} {
        check_antennas -net $name -report_file $flow_dir/reports/${stage}_[llength $failing].rpt
        lappend failing $name
    }
}
puts "antenna check: [llength $names] changed nets, [llength $failing] failing"

set report [open $flow_dir/reports/$stage.txt w]
foreach name $failing {
    puts $report $name
}
close $report
