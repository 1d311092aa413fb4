define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner fast $::env(FAST_LIB)
foreach view $::env(MACRO_LIBS) {
    read_liberty -corner slow $view
    read_liberty -corner fast $view
}
read_db $::env(FLOW_DIR)/7_final.odb
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# The budgets count from the mean clock arrival at the registers, which the constraints find on the routed trees
# and write out as a reference pin, so that the written file needs nothing beside it.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_OUT)
