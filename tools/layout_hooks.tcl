# The layout tool's own commands that the flow's steps use where they are defined. A step calls a procedure of this
# file only if it exists, so the steps run in OpenROAD as well, without these refinements.

# Nets that keep to a range of routing layers in the global and the detailed route; ways into pins may leave it.
proc keep_net_layers {nets range} {
    set_net_routing -layers $range [lmap net $nets { $net getName }]
}

# Options of hold repair on the extracted routes: the layout tool otherwise also pads ends that meet the margin
# narrowly, for coupling and variation (940 buffers in one round on ends that met the margin).
proc routed_hold_options {} {
    list -hold_missed_only
}

# Options of the detailed route in a change made in metal alone: the router cures antennas with jumpers on other
# layers only, since such a change can add no diode.
proc metal_only_route_options {} {
    list -bridge_antennas
}
