# kit
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_master sky130_fd_sc_hd__conb_1
# The repair's smallest AND gate breaks npc.2 beside some cells (two markers in routed layouts), and synthesis
# never uses it. The repairs place no buffer weaker than buf_4, from which the longest unbuffered wire follows.
set layout_dont_use {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2}

# outline
# Utilization counts standard cells over the core less the macros and the keep-out, so the core is the macros,
# the keep-out and the cells at this utilization.
set utilization 0.45
# The core's area over the one that the utilization gives. The band budget admits no arrangement at 1, and
# arrangement F first fitted at 1.16 on release 1.2's 338,318 um2 of cells. On the cell area below that outline is
# 1.1572, where the budget still fits (worst cut 69%), so the die, the macros and the pins stay as released. Steps
# of 0.01 from it miss or lose: 1.15 leaves twelve cuts over 70%, 1.16 one channel of 27 um at 136%, and 1.17 fits
# but its layout kept 3 tracks of overflow, an ECO round that could not close its route and setup -0.088 ns.
set outline_growth 1.1572
if {[info exists ::env(OUTLINE_GROWTH)]} {
    set outline_growth $::env(OUTLINE_GROWTH)
}
# The outline is sized from the largest standard-cell area that has entered placement, so that a smaller netlist
# keeps the pins and macros where they stand: revision 3 with the heap's rebuild enters with 341,553 um2 (release
# 3.0), over the 338,318 um2 of release 1.2 that sized releases 1.2 to 2.1, and revision 2's took 335,967 um2.
set outline_cell_area 341553.0
if {[info exists ::env(OUTLINE_CELL_AREA)]} {
    set outline_cell_area $::env(OUTLINE_CELL_AREA)
}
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

# The arrangement of the macros, pins and logic, from flow/arrangements.tcl.
set arrangement F
if {[info exists ::env(ARRANGEMENT)]} {
    set arrangement $::env(ARRANGEMENT)
}
source flow/arrangements.tcl
set macro_halo 3.0
set min_row_length 14.0
# channels beside a macro narrower than this carry wires only
set channel_rows_min 90.0

# a reserved track left open this far beyond a macro edge for the pin beside it, within the rule report's margin
set pin_access 1.2

# The gcell grid is 6.9 um; a macro's top edge 0.8 um above a grid line keeps its top pins routable.
set gcell_pitch 6.9
set macro_top_offset 0.8

# pins
set west_streams {hdr_rx0 hdr_tx0 hdr_rx1 hdr_tx1}
set west_pin_layers {met3 met1}
set east_links {cmd res evt}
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
# bands between stacked macros up to this height are kept for wires
set routing_band_max 130.0
set scan_chains 8
set scan_bus_chain 7
set synchronizer_first {*.first_stage*}

# extraction: the kit's rules for each corner, and its cut resistances in ohms
set extraction_rules [list \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# wire estimates before routing, per um (kilohm, pF)
set signal_wire_resistance 5.25e-4
set signal_wire_capacitance 2.21e-4

# repairs before routing
# The routes of the long nets ran up to twice their estimated length. Behind the tree's timing repair, the
# repair of slew keeps a tenth of the limit in hand, and no wire runs longer unbuffered than the one that buf_4,
# the weakest buffer the repairs place, drives to nine tenths of the limit at ss (0.21 pF at 0.221 fF/um).
# The ECO rounds hold the longest-wire rule as a bar on the routed length, which the repairs see only as a span.
set slew_margin 10
set max_wire_length 900
# The ECO rounds repair slew with this much of the limit in hand. The extraction that they read keeps no coupling:
# on the routed nets of release 1.1 over 900 um, sign-off's extraction read up to 1.169 times its capacitance
# (1.02 to 1.04 on average), so a slew that the rounds read at 85.5% of the limit can reach it at sign-off.
set eco_slew_margin 15
# inputs held constant by the case analysis of the mode, whose nets the repairs would pass over
set static_ports {scan_en test_mode}

# Rounds of repair on the routed database. Each round changes only the misses, and is kept only if the
# extracted timing and limits gain.
set eco_rounds 2

# Hold is repaired behind the tree with this margin: the most that routing took from the hold slack of an end that
# the repair had left near its margin, measured on release 1.1 between the tree's placement estimate and sign-off's
# extraction at ff (0.106 ns on a scan link between two leaves, 0.059 within one leaf, 0.097 at a D pin). The flat
# 0.25 ns that it replaces put in 6,187 hold buffers, 5,669 of them on scan links alone.
set hold_margin 0.11
# The ECO rounds repair the hold misses that remain on the extracted routes, with this margin: on release 1.1's
# routes the layout tool's extraction read hold slack at ff up to 0.061 ns above sign-off's (0.017 on 99% of the
# scan links, 0.050 of the D pins).
set eco_hold_margin 0.06

# clock trees
# A leaf's load keeps the register clock pins within 150 ps at tt (clkbuf_16 at 0.11 ns for 90 fF), and the
# other levels stay within 0.4 ns at ss (250 fF), so that each stage costs about 0.4 ns.
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate_master sky130_fd_sc_hd__sdlclkp_4
set clock_leaf_load 0.090
set clock_net_load 0.250
set clock_wire_capacitance 2.21e-4
# A leaf's sinks also lie within 250 um of half perimeter: its wire runs on met1 and met2 at about 0.9 ohm/um, and
# once routed around the macros up to 2.5 times the half perimeter, so that the far sink's wire adds about 85 ps
# of slew at tt (1.1 r c l^2 for 625 um). Grouped by load alone, a leaf in the bands drove two registers 450 um
# apart through 1.2 mm of wire, 299 ps at tt.
set clock_leaf_span 250.0
# delay cells that bring early leaves toward the late ones, with their delay at ss in ns
set clock_balance_tolerance 0.15
set clock_delay_cells {
    sky130_fd_sc_hd__clkbuf_2 0.29 sky130_fd_sc_hd__clkdlybuf4s15_1 0.48 sky130_fd_sc_hd__clkdlybuf4s25_1 0.62
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.95
}

# routing
set signal_layer_range met1-met4
set clock_layer_range met3-met4
# cells of the clock trees that the trunks feed, the delay cells (clkdlybuf4s50, dlygate4sd3) among them
set clock_cell_pattern {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|sdlclkp|dlclkp)}

# Spare cells for changes in metal alone (flow/spares.tcl): every register within spare_radius of a group, and
# groups in each region in proportion to its registers, spare_groups_budget in all, about 1% of release 1.2's
# 36,487 placed cells over the 15 cells of a group. Roles and cells of a group; each group also has a tie cell.
set spare_radius 150.0
# the cover leaves this much of the radius for legalization and the later moves of the registers
set spare_margin 10.0
set spare_groups_budget 24
set spare_group_cells {
    inv0 sky130_fd_sc_hd__inv_2
    inv1 sky130_fd_sc_hd__inv_2
    buf0 sky130_fd_sc_hd__buf_2
    buf1 sky130_fd_sc_hd__buf_2
    dly0 sky130_fd_sc_hd__dlygate4sd3_1
    nand0 sky130_fd_sc_hd__nand2_2
    nand1 sky130_fd_sc_hd__nand2_2
    nor0 sky130_fd_sc_hd__nor2_2
    nor1 sky130_fd_sc_hd__nor2_2
    aoi0 sky130_fd_sc_hd__a21oi_2
    xor0 sky130_fd_sc_hd__xor2_2
    mux0 sky130_fd_sc_hd__mux2_2
    mux1 sky130_fd_sc_hd__mux2_2
    dff0 sky130_fd_sc_hd__sdfrtp_1
    dff1 sky130_fd_sc_hd__sdfrtp_1
}
# Revision 2's changed registers: the groups within spare_radius of them must hold its placed patch (65 cells),
# which maps onto 105 spare cells, 20 of them NOR2 (make spare-map), so at least spare_patch_groups stand there.
set spare_patch_sinks {u_regs.ctx_error_log* u_apb.core_read_data\[0\]* u_apb.core_read_data\[1\]*}
set spare_patch_groups 12
