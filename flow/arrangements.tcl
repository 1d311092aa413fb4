# Logic groups for the band budget, by instance name. Cells without a name join the group they have most nets to.
set logic_groups {
    header_rx0 {u_hdr_rx0.*}
    header_tx0 {u_hdr_tx0.*}
    header_rx1 {u_hdr_rx1.*}
    header_tx1 {u_hdr_tx1.*}
    arbiter {u_arbiter.*}
    pipeline {u_pipe.*}
    context0 {u_pipe.g_word?0?.*}
    context1 {u_pipe.g_word?1?.*}
    context2 {u_pipe.g_word?2?.*}
    context3 {u_pipe.g_word?3?.*}
    results {u_pipe.u_result_queue.*}
    commands {u_cmd_queue.*}
    registers {u_regs.* u_apb.* u_reset_apb.*}
    heap {u_heap.* u_reset_core*}
    heap_levels {u_heap.u_registers.*}
    heap_queue {u_heap.u_queue.*}
    heap7 {u_heap.u_level7.*}
    heap8 {u_heap.u_level8.*}
    heap9 {u_heap.u_level9.*}
    position {u_heap.u_position.*}
    timebase {u_heap.u_timebase.*}
}

# Macro places: each macro's orientation, then across (from the west or east core edge, or after or before a macro
# already placed) and up (from the south or north core edge, in the middle between them, or above or below a
# macro), with distances in um. Pin spans run from the first height to the second.
set capture_bands {}
switch $arrangement {
    D {
        # Three rows. The south and north rows start at the west edge, the middle row at the east edge, and the
        # logic stands in a west region for the headers and the pipeline and a north-east region for the heap.
        set macro_places {
            context0 R0 {west 20} {south 12}
            context1 R0 {after context0 44} {south 12}
            heap9 MX {after context1 14} {south 12}
            heap8 MX {east 30} {middle}
            heap7 MX {before heap8 14} {middle}
            context3 MX {before heap7 14} {middle}
            context2 MX {west 20} {north 12}
            position R0 {after context2 14} {north 12}
        }
        set west_pin_span {{bottom {context2 position} -10} {top {context0 context1 heap9} 10}}
        set east_pin_span {{top {context0 context1 heap9} 10} {core 0.5 -10}}
        set south_gaps {
            context0 {clk rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
                apb_pready apb_pslverr}
            context1 {test_mode scan_en scan_in scan_out}
        }
        set logic_regions {
            west {{core 0 0} {left context3 -3} {top {context0 context1 heap9} 3} {bottom {context2 position} -3}}
            northeast {{right position 3} {core 1 0} {top {heap8 heap7 context3} 3} {core 1 0}}
        }
        set group_regions {
            header_rx0 west header_tx0 west header_rx1 west header_tx1 west arbiter west pipeline west
            context0 west context1 west context2 west context3 west registers west
            results northeast commands northeast heap northeast heap_levels northeast heap_queue northeast
            heap7 northeast heap8 northeast heap9 northeast position northeast timebase northeast
        }
    }
    F {
        # Arrangement D with the channel between the middle row's heap macros wide enough for the edges that turn
        # away from the north-east region, an 80 um channel east of the middle row, and the host, result and event
        # pins beside the north-east region, where their queues are.
        set macro_places {
            context0 R0 {west 24} {south 16}
            context1 R0 {after context0 44} {south 16}
            heap9 MX {after context1 24} {south 16}
            heap8 MX {east 80} {middle}
            heap7 MX {before heap8 66} {middle}
            context3 MX {before heap7 30} {middle}
            context2 MX {west 24} {north 12}
            position MX {after context2 14} {north 12}
        }
        # heap9 reads through both ports, so one of them faces the south edge, and the band there keeps six tapped
        # rows for its capture registers
        set capture_bands {heap9 south}
        set west_pin_span {{bottom {context2 position} -10} {top {context0 context1 heap9} 10}}
        set east_pin_span {{top {heap7 heap8} 10} {core 1 -310}}
        set south_gaps {
            context0 {clk rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
                apb_pready apb_pslverr}
            context1 {test_mode scan_en scan_in scan_out}
        }
        set logic_regions {
            west {{core 0 0} {left context3 -3} {top {context0 context1 heap9} 3} {bottom {context2 position} -3}}
            northeast {{right position 3} {core 1 0} {top {heap8 heap7 context3} 3} {core 1 0}}
        }
        set group_regions {
            header_rx0 west header_tx0 west header_rx1 west header_tx1 west arbiter west pipeline west
            context0 west context1 west context2 west context3 west registers west
            results northeast commands northeast heap northeast heap_levels northeast heap_queue northeast
            heap7 northeast heap8 northeast heap9 northeast position northeast timebase northeast
        }
    }
    V {
        # Two columns of three macros and one of two under the keep-out, with logic columns between them: the
        # headers and the pipeline west of the contexts, the heap between the second column and the heap levels.
        set macro_places {
            context0 R0 {west 150} {south 12}
            context1 MX {west 150} {above context0 40}
            context2 MX {west 150} {north 12}
            position R0 {after context0 140} {south 12}
            heap9 MX {after context0 140} {above position 40}
            context3 MX {after context0 140} {north 12}
            heap7 R0 {east 15} {south 12}
            heap8 MX {east 15} {above heap7 60}
        }
        set west_pin_span {{core 0.82 0} {core 0.18 0}}
        set east_pin_span {{top {heap8} 10} {core 0.779 -4}}
        set south_gaps {
            context0 {clk rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
                apb_pready apb_pslverr test_mode scan_en scan_in scan_out}
        }
        set logic_regions {
            west {{core 0 0} {left context0 -3} {core 0 0} {core 1 0}}
            middle {{right context0 3} {left position -3} {core 0 0} {core 1 0}}
            northeast {{right position 3} {core 1 0} {top heap8 3} {core 1 0}}
        }
        set group_regions {
            header_rx0 west header_tx0 west header_rx1 west header_tx1 west arbiter west
            pipeline middle context0 middle context1 middle context2 middle context3 middle registers middle
            results northeast commands northeast heap middle heap_levels middle heap_queue middle
            heap7 northeast heap8 northeast heap9 middle position middle timebase middle
        }
    }
    E {
        # Three rows again, but the contexts stand in the stretch, so that only the headers' queues keep the west
        # region and the pipeline, the registers and the heap share one region east of the stretch.
        set macro_places {
            context0 R0 {west 20} {south 12}
            context1 R0 {after context0 60} {south 12}
            heap9 MX {after context1 14} {south 12}
            context2 MX {west 200} {middle}
            context3 MX {after context2 14} {middle}
            position MX {west 20} {north 12}
            heap7 R0 {after position 14} {north 12}
            heap8 R0 {after heap7 14} {north 12}
        }
        set west_pin_span {{bottom {position} -10} {top {context0} 10}}
        set east_pin_span {{top {heap9} 10} {core 0.5 -10}}
        set south_gaps {
            context0 {clk rst_n apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
                apb_pready apb_pslverr test_mode scan_en scan_in scan_out}
        }
        set logic_regions {
            west {{core 0 0} {left context2 -3} {top {context0 context1 heap9} 3} {bottom {position heap7} -3}}
            east {{right context3 3} {core 1 0} {top {heap9} 3} {core 1 0}}
        }
        set group_regions {
            header_rx0 west header_tx0 west header_rx1 west header_tx1 west arbiter west
            pipeline east context0 east context1 east context2 east context3 east registers east
            results east commands east heap east heap_levels east heap_queue east
            heap7 east heap8 east heap9 east position east timebase east
        }
    }
    default {
        error "no arrangement $arrangement"
    }
}
