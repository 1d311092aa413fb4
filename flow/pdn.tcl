set from_db $::env(FLOW_DIR)/2_floorplan.odb
source flow/setup.tcl

# supplies; the SRAMs' own pins are vccd1 and vssd1
add_global_connection -net [lindex $supply_nets 0] -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net [lindex $supply_nets 1] -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power [lindex $supply_nets 0] -ground [lindex $supply_nets 1]

# Rails on met1, stripes on met4 and straps on met5 that stand for the chip's and become the block's pins. A
# met4 stripe sits halfway between two reserved tracks, and the stripe pitch is a whole number of reserved
# periods, so no stripe touches a reserved track.
define_pdn_grid -name core -voltage_domains Core -pins $strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.48 -followpins
# The reserved tracks count from the die's edge and the stripe offset from the core's, so the offset takes out the
# core margin. Stripes that met a reserved track got no via to met5 and were dropped, which starved the channels.
set core_left [um [[$block getCoreArea] xMin]]
set stripe_offset [expr {fmod($reserved_offset + $reserved_step / 2.0 - $core_left + 10 * $reserved_step, $reserved_step)}]
add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2.0}]
add_pdn_connect -grid core -layers [list $rail_layer $stripe_layer]
add_pdn_connect -grid core -layers [list $stripe_layer $strap_layer]

# the SRAMs' rings on met4 meet the straps above them
define_pdn_grid -name sram -voltage_domains Core -macro -default -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers [list $stripe_layer $strap_layer]

pdngen

# no supply wire on the signal layers may enter the keep-out
set intruders 0
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [lsearch -exact $keepout_layers [$layer getName]] < 0} continue
                if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
                    && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
                    incr intruders
                }
            }
        }
    }
}
if {$intruders} {
    error "$intruders supply shapes enter the keep-out"
}

write_db $flow_dir/3_pdn.odb
write_def $flow_dir/3_pdn.def
