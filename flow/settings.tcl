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
# Rows from south to north, west to east, each with its orientation. The south and middle rows turn their read
# ports (port 1) towards the channel between them.
set macro_rows {
    south R0 {context0 context1 heap7}
    middle MX {context2 context3 heap8}
    north R0 {heap9 position}
}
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

# Channel heights are shares of what the three rows leave of the core height, by the pins that face each channel.
# No row is flush with the core's edge, because every edge of these macros carries pins; each channel keeps rows of
# cells for the registers and buffers at those pins.
set channel_shares {south 0.20 middle 0.30 north 0.30 top 0.20}
set west_strip_min 40.0
set macro_gap 24.0
set macro_halo 3.0
set min_row_length 14.0

# The gcell grid is 6.9 um; a macro's top edge 0.8 um above a grid line keeps its top pins routable.
set gcell_pitch 6.9
set macro_top_offset 0.8

# pins
# West edge, north to south: each stream's data from bit 191 down, then valid and ready, streams in the order
# rx0, tx0, rx1, tx1. East edge, southern half, south to north: commands, results, events. South edge, in the
# column east of the macros, west to east: clock, reset, test and scan, then APB.
set west_streams {hdr_rx0 hdr_tx0 hdr_rx1 hdr_tx1}
set east_links {cmd res evt}
set south_ports {clk rst_n test_mode scan_en scan_in scan_out apb_pclk apb_presetn apb_psel apb_penable apb_pwrite
    apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
set horizontal_pin_layer met3
set vertical_pin_layer met2
set pin_length 1.0
set corner_clearance 20.0

# power grid
set supply_nets {vccd1 vssd1}
set rail_layer met1
set stripe_layer met4
set stripe_width 1.6
set stripe_pitch 58.88
set strap_layer met5
set strap_width 3.0
set strap_pitch 100.0

# Regions, by instance name: the cells of a region start in it, and header queues in the order of the pins
set regions {
    headers west {u_hdr_rx0.* u_hdr_tx0.* u_hdr_rx1.* u_hdr_tx1.*}
    heap north_east {u_heap.*}
    links south_east {u_cmd_queue.* u_pipe.u_result_queue.*}
}
set region_exclude {u_heap.u_level* u_heap.u_position.*}
set region_density 0.60

# placement
set place_density 0.60
set scan_chains 8
set scan_bus_chain 7
set synchronizer_first {*.first_stage*}

# routing
set signal_layer_range met1-met4
set clock_layer_range met3-met4
