set from_db $::env(FLOW_DIR)/7_final.odb
set corner $::env(VIEW_CORNER)
read_db $from_db
read_liberty $::env(VIEW_LIBERTY)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}

# The clocks run through the routed trees, so that every arc holds the insertion delay. The constraints come
# without their driving cells, which would otherwise be counted into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# One corner a session, because with several loaded every view takes the slow corner's clock-to-output. The
# parasitics are those that sign-off extracted from the final layout.
read_spef $::env(VIEW_SPEF)
write_timing_model -library_name xcm_$corner $::env(HANDOFF_DIR)/xcm_$corner.lib
