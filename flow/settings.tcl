# kit
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1

# outline
# Utilization counts standard cells over the core less the macros and the keep-out, so the core is the macros,
# the keep-out and the cells at this utilization.
set utilization 0.45
# a placement fuller than this has routed poorly on met1 to met4
set placed_utilization_max 0.68
set aspect 1.6
set core_margin_sites 12
set core_margin_rows 2
set keepout_width 400.0
set keepout_height 300.0
set keepout_layers {met1 met2 met3 met4}

# macros
set macro_roles {
    context0 {sky130_sram_2kbyte_1rw1r_32x512_8 u_pipe.g_word?0?.*}
    context1 {sky130_sram_2kbyte_1rw1r_32x512_8 u_pipe.g_word?1?.*}
    context2 {sky130_sram_2kbyte_1rw1r_32x512_8 u_pipe.g_word?2?.*}
    context3 {sky130_sram_2kbyte_1rw1r_32x512_8 u_pipe.g_word?3?.*}
    heap7 {sky130_sram_1kbyte_1rw1r_32x256_8 u_heap.u_level7.*}
    heap8 {sky130_sram_1kbyte_1rw1r_32x256_8 u_heap.u_level8.*}
    heap9 {sky130_sram_2kbyte_1rw1r_32x512_8 u_heap.u_level9.*}
    position {sky130_sram_2kbyte_1rw1r_32x512_8 u_heap.u_position.*}
}

# Rows from south to north. Each starts at the clearance given from the core edge named, and lists its macros
# from that edge with their orientation and the gap to the next macro. The south and north rows lie along the
# core's edges and the middle row along the east edge, so the west end of the middle band holds the header queues
# and the context pipeline, with context0 below and context2 above turning their read ports to it. The heap macros
# surround the north-east logic region under and beside the keep-out, heap7 and heap8 turning port 0 north to it.
set macro_rows {
    south west 20.0 {context0 R0 44 context1 R0 14 heap9 MX}
    middle east 30.0 {heap8 MX 14 heap7 MX 14 context3 MX}
    north west 20.0 {context2 MX 14 position R0}
}
# Every edge of these macros carries pins, so the outer rows keep a channel to the core's edge.
set outer_channel_min 12.0
set macro_halo 3.0
set min_row_length 14.0

# The gcell grid is 6.9 um; a macro's top edge 0.8 um above a grid line keeps its top pins routable.
set gcell_pitch 6.9
set macro_top_offset 0.8

# pins
# West edge, north to south: the four streams' valid and ready, then the data from bit 191 down, the four streams'
# bits of one weight side by side in the order of west_streams, on met3 and met1 in turn. East edge, southern half,
# south to north: commands, results, events. South edge: the bus, clock and reset in the gap after context0, and
# the test ports in the gap after context1.
set west_streams {hdr_rx0 hdr_tx0 hdr_rx1 hdr_tx1}
set west_pin_layers {met3 met1}
set east_links {cmd res evt}
set south_gaps {
    context0 {clk rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
        apb_pready apb_pslverr}
    context1 {test_mode scan_en scan_in scan_out}
}
set horizontal_pin_layer met3
set vertical_pin_layer met2
set pin_length 1.0
set pin_clearance 10.0

# power grid
set supply_nets {vccd1 vssd1}
set rail_layer met1
set stripe_layer met4
set stripe_width 1.6
set stripe_pitch 58.88
set strap_layer met5
set strap_width 3.0
set strap_pitch 100.0

# placement
set place_density 0.60
set scan_chains 8
set scan_bus_chain 7
set synchronizer_first {*.first_stage*}

# routing
set signal_layer_range met1-met4
set clock_layer_range met3-met4
