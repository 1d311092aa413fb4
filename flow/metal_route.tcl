source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set stage $::env(FLOW_STAGE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}

if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
set route_options {}
if {[llength [info procs metal_only_route_options]]} {
    set route_options [metal_only_route_options]
}

# Every net but the changed ones is special wiring here, so the router keeps their shapes as they are.
read_def $::env(METAL_HELD)
set block [ord::get_db_block]

# An antenna round routes its nets again under a lower top layer.
lassign [split $signal_layer_range -] bottom_layer top_layer
if {[info exists ::env(METAL_TOP_LAYER)] && $::env(METAL_TOP_LAYER) ne ""} {
    set top_layer $::env(METAL_TOP_LAYER)
}
set_routing_layers -signal $bottom_layer-$top_layer

# changed nets
set changed {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend changed $net
    }
}
puts "nets to route: [llength $changed], layers $bottom_layer-$top_layer"

global_route -allow_congestion -congestion_report_file $flow_dir/reports/${stage}_congestion.rpt -verbose

detailed_route -output_drc $flow_dir/reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1 {*}$route_options
for {set call 1} {$call <= 3 && [detailed_route_num_drvs] > 0} {incr call} {
    detailed_route -output_drc $flow_dir/reports/${stage}_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1 {*}$route_options
}
puts "detailed route: [detailed_route_num_drvs] violations"

set lengths [open $flow_dir/reports/${stage}_lengths.txt w]
foreach net $changed {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDbUnitsPerMicron])}]
    puts $lengths [format "%s %.2f" [$net getName] $length]
}
close $lengths

write_def $flow_dir/$stage.def
write_db $flow_dir/$stage.odb
