Integration notes
=================

The ``xcm`` block is delivered to the adapter's chip as a hard macro. The views are those of release 3.0's layout.
``make handoff`` writes them into ``build/handoff`` from the routed database that ``make signoff`` signs, with the
parasitics that the same run extracted (``HANDOFF_PARASITICS`` names their folder). The README gives the state of
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - ``xcm.gds``
     - the layout with the kit's cell and SRAM layouts, every pin shape on datatype 16 and again on datatype 20
   * - ``xcm.lef``
     - the abstract: pins, obstructions, the reserved tracks and the keep-out
   * - ``xcm_ss_100C_1v60.lib``, ``xcm_tt_025C_1v80.lib``, ``xcm_ff_n40C_1v95.lib``
     - timing models of the ``func`` mode, one for each corner
   * - ``xcm.v``
     - the routed netlist without fill and tap cells, for timing and simulation
   * - ``xcm_physical.v``
     - the routed netlist with every cell and its supply connections, for LVS
   * - ``xcm_ss_100C_1v60.spef`` and the same for the other corners
     - parasitics extracted by sign-off from the routed layout
   * - ``xcm_func.sdc``, ``xcm_shift.sdc``
     - the constraints of each mode, with the layout's reference pins written out, so that they read without the sign-off command's procedures
   * - ``xcm_pins.txt``
     - every pin shape, by edge and in order along it
   * - ``xcm_clocks.txt``
     - clock latency at the block's registers at each corner
   * - ``xcm_rule_report.txt``
     - the rule report on the routed database

Release 3.0
-----------

Release 3.0 is a new layout of revision 3 of the design (``ID`` 0x58434D03), with the heap's handling of upset
words (see the Interface document, Timers). For the chip, revision 3 changes the value of ``ID`` and the behaviour
of ``HEAP_ERR_LOG`` (Heap error log) against revision 2, and an upset heap word now costs only its own timer,
counted and logged, with a rebuild of the heap that holds expiries and heap operations for up to 4,579 cycles. The
die, the keep-out, the reserved tracks, the macros, the pins and the supply straps are placed as in releases 1.2 to
2.1, by the same scripts on the same die, and the constraints of both modes are the same files, but for the SRAMs'
factors (see SRAM timing at the slow and fast corners). Release 2.1, revision 3 made in metal alone on release 2.0's
layout, was not signed off (its timing stayed open), and release 3.0 replaces it.

The figures in this document that depend on the layout (the reserved tracks' pieces, the models' accuracy, the
clock latencies, the static drop and the results under What was run) are those of the release 3.0 run, which the
run record "Release 3.0" names.

Outline and obstructions
------------------------

The die is 2,358.42 by 1,474.24 um. The abstract obstructs li1 and met1 to met4 over the whole die but the
keep-out and the reserved met4 tracks. Met5 carries only the supply straps, which are the block's supply pins, and
has no obstruction. The block is placed with its origin on a multiple of 0.92 um in x and of 0.68 um in y, so that
every pin and every reserved track lies on the chip's routing tracks.

The keep-out holds the chip's fuse bank with the port World Wide Names. It runs from x 1,952.90 um and y
1,168.80 um to the die's north-east corner: 400 by 300 um of core, widened to the die's edge by the core margin.
The block places no cell there and routes nothing on met1 to met4, and the abstract leaves it open on those layers
and marks it in the property ``fuse_bank_keepout``. The supply straps on met5 do cross it. The abstract's outline is
still the whole rectangle, because the kit's technology LEF has no overlap layer that could cut the corner out, so
the chip's placement must accept the fuse bank inside the outline of ``xcm``.

One met4 track in four belongs to the chip: the tracks at x = 0.46 + 3.68 k um, 0.30 um wide. The abstract leaves
each of them open with 0.30 um of spacing on either side, so a gap of 0.90 um, and marks them in the property
``chip_reserved_tracks``. They are open from the south edge to the north edge except over the SRAMs with 1.5 um
around each, where the macros' own met4 and pins lie on them, and in the keep-out, which is open anyway. In this
layout the reserved tracks are open in 2,017 pieces.

Pins
----

Every signal pin is 1 um deep from the die's edge and lies on a track of its layer. ``xcm_pins.txt`` gives each
shape.

The header streams take the west edge from y 1,029.86 um down to 452.37 um, and the link layer must follow this
order from north to south:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Position from the north
     - Pin
     - Layer
   * - 1 to 8
     - ``valid`` and ``ready`` of ``hdr_rx0``, ``hdr_tx0``, ``hdr_rx1`` and ``hdr_tx1``, in that order
     - met3 at odd positions, met1 at even ones
   * - 9 + 4 (191 - b) + s
     - bit b of stream s, where s is 0 for ``hdr_rx0``, 1 for ``hdr_tx0``, 2 for ``hdr_rx1`` and 3 for ``hdr_tx1``
     - the same

The four streams' bits of one weight therefore lie side by side, bit 191 at the north end and bit 0 at the south
end (position 776 is ``hdr_tx1_data[0]``). The pitch is not uniform, since each pin sits on a track of its own
layer.

The east edge carries the host, result and event links on met3, from y 942.14 um to 1,159.06 um, beside the
region that holds their queues. From south to north
they are ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``cmd_data[127]``, then ``res_valid``, ``res_ready``,
``res_data[0]`` to ``res_data[63]``, then ``evt_valid``, ``evt_ready``, ``evt_data[0]`` to ``evt_data[31]``.

The south edge carries the rest on met2. ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``, ``apb_pready`` and ``apb_pslverr``
lie in that order from west to east between x 716.45 um and 759.69 um, each bus from bit 0. ``test_mode``,
``scan_en``, ``scan_in[0]`` to ``scan_in[7]`` and ``scan_out[0]`` to ``scan_out[7]`` follow between x 1,445.09 um
and 1,469.93 um. The north edge has no pin.

Port budgets
------------

Every ``ready`` and ``valid`` output comes straight from a register. Budgets count from the mean clock arrival at
the block's registers, which the Clocks section gives, and every port is timed with a driver of
``sky130_fd_sc_hd__buf_2`` and a load of 10 fF. The minimum input delay is 0.1 ns and the minimum output delay
0.0 ns throughout.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Ports
     - Clock
     - Mode
     - Input (ns)
     - Output (ns)
   * - ``hdr_*``
     - ``clk``
     - ``func``
     - 5.0
     - 5.0
   * - ``cmd_*``, ``res_*``, ``evt_*``
     - ``clk``
     - ``func``
     - 6.3
     - 6.3
   * - ``apb_*``
     - ``apb_pclk``
     - ``func``
     - 8.0
     - 8.0
   * - ``scan_in``, ``scan_out``
     - both
     - ``func`` and ``shift``
     - 10.0
     - 10.0
   * - every other port
     - both
     - ``shift``
     - 10.0
     - 10.0

Chain 7's scan ports count from ``apb_pclk`` and the other chains' from ``clk``. ``rst_n`` and ``apb_presetn``
carry no budget. In the ``func`` mode they are bounded to 12.55 ns from the port to the reset synchronizers.

Timing models
-------------

The models are written for the ``func`` mode from the block's constraints without their driving cells, one corner
in each session. The clocks run through the routed trees, so every arc holds the block's insertion delay, and the
models also carry it as a clock tree path. The delay arcs carry no derate, and the chip's own cell derates apply to
them as to any other cell. The setup and hold arcs already hold the block's derates: 5% on the cells, and on the
SRAMs the factors of the next section. The SRAMs have a typical Liberty view only, so every figure that rests on a
path through a macro is an estimate. Compared with flat timing of the routed netlist and its parasitics on fourteen
ports at each corner, the models differ by 8 ps at most. The models' minimum periods were worked out for an earlier
layout and not again since; release 3.0 meets 12.55 ns at ss_100C_1v60 on every endpoint with 0.036 ns to spare.

SRAM timing at the slow and fast corners
----------------------------------------

The kit gives the SRAMs a Liberty view at TT, 1.8 V and 25 C alone. The constraints time them at every corner with
that view, their clock-to-output arcs and setup checks scaled by a late factor for ss_100C_1v60 and their arcs by an
early factor for ff_n40C_1v95. The factors come from the kit's other data, as ``make sram-margin`` reads them.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Source
     - ss_100C_1v60
     - ff_n40C_1v95
   * - the kit's older characterized 32x256 1rw1r macro, process (its SS or FF view against TT)
     - 1.100
     - 0.899
   * - the same macro, supply (per 0.1 V from its 1.7 V and 1.9 V views, carried to 1.60 V and 1.95 V)
     - 1.124
     - 0.920
   * - the standard cells, temperature (tt_100C_1v80 against tt_025C_1v80, either way)
     - 1.041
     - 0.954
   * - the three together
     - 1.288
     - 0.790
   * - the standard cells, whole corner (buf_4, and dfxtp_1 clock to output, over the macros' range of slew and load)
     - 1.743 to 2.089
     - 0.619 to 0.703
   * - taken: the more pessimistic, with 5% of on-chip variation, rounded outward
     - 2.20
     - 0.58

The macro's own data and the cells' disagree, so the cells' whole-corner factor is taken. The macro's 100 C view is
its 25 C view with every figure multiplied by 13.18, and its 0 C view gives 0.764 for 25 C cooler, while the cells
change by 0.95 to 1.04 over 75 C. Both views are taken as faults of the characterization and are not used. At face
value the 100 C view would give a clock-to-output of at least 6.56 ns in the 512-word macro, against the 6.275 ns
from the falling edge, at which read data leaves, to the next rising edge.

With these factors the clock-to-output at ss is 0.84 to 1.16 ns and the setup check 0.227 ns. The hold checks
(-0.056 ns) would move to -0.032 ns under the early factor, which sign-off's constraint check reads as an easing,
so the constraints hold that margin as 0.074 ns of hold uncertainty at the macros' clock pins in place of 0.05 ns.
The same pins are given the clocks' 0.38 ns of setup uncertainty, so that their setup checks take the same margin
whether a timer reads the pins' uncertainty or the clocks'; ``make sram-margin`` fails constraints whose uncertainty
on those pins gives setup or hold alone, or less setup uncertainty than the clocks have.
``make macro-paths`` reports the paths that start or end at a macro apart from the rest, in both modes at each
corner, and fails where one misses a target. The figures of release 3.0 are in its run record.

Clocks
------

``clk`` runs at 12.55 ns and ``apb_pclk`` at 20 ns, asynchronous to each other. The latency below is the arrival at
the registers' clock pins from the clock's edge at the block's port, with the 5% derates, early and late. Port
registers are those that the data ports of the clock reach or are driven from, and the spread is that of the
registers' arrivals taken midway between early and late. ``xcm_clocks.txt`` gives the same figures for all of the
clock's registers.

.. list-table::
   :header-rows: 1
   :widths: 16 20 12 12 12 12 16

   * - Clock
     - Corner
     - Port registers
     - Early (ns)
     - Mean (ns)
     - Late (ns)
     - Spread (ns)
   * - ``clk``
     - ss_100C_1v60
     - 2,323
     - 3.273
     - 3.695
     - 3.977
     - 0.342
   * - ``clk``
     - tt_025C_1v80
     - 2,323
     - 1.801
     - 2.093
     - 2.253
     - 0.250
   * - ``clk``
     - ff_n40C_1v95
     - 2,323
     - 1.177
     - 1.372
     - 1.496
     - 0.186
   * - ``apb_pclk``
     - ss_100C_1v60
     - 80
     - 1.093
     - 1.208
     - 1.306
     - 0.093
   * - ``apb_pclk``
     - tt_025C_1v80
     - 80
     - 0.617
     - 0.688
     - 0.750
     - 0.064
   * - ``apb_pclk``
     - ff_n40C_1v95
     - 80
     - 0.398
     - 0.446
     - 0.486
     - 0.044

Power
-----

The supplies are ``vccd1`` and ``vssd1`` at 1.8 V nominal. Their pins are the block's met5 straps, 3.0 um wide,
which run east and west across the block, each supply every 100 um and the two 50 um apart (``vssd1`` centred at
y 55.44 + 100 k um, ``vccd1`` at y 105.44 + 100 k um, from x 5.2 um to 2,352.9 um). A few shorter straps join the
SRAMs' rings, such as those at y 11.9 and 18.7 um under heap9, and ``xcm_pins.txt`` lists every strap. The chip's
met5 straps must run on the block's own, with the same width, pitch and offset, since met5 of the block holds
nothing else.

Static drop within the block is limited to 3% of the supply per rail, from its met5 pins to every cell, at
ss_100C_1v60 with 5 mW added for each SRAM to its Liberty power. The release 3.0 run measured 0.154% on the
worse rail at 105.0 mW. This is the block's share: the chip's own drop down to the straps adds to it, so the chip's
grid must keep within what the chip's budget leaves.

Resets
------

Both resets are active low, may be asserted at any time and are released through two-register synchronizers in
their own domains, so the chip needs no synchronizer of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 cycles of ``clk`` and 8 of ``apb_pclk`` (200.8 ns and 160 ns)
     - every ``clk`` register; the APB side completes accesses with ``apb_pslverr`` until the core is out of reset
   * - ``apb_presetn``
     - 8 cycles of ``apb_pclk`` (160 ns), and no less than 3 cycles of ``clk`` and 3 of ``apb_pclk`` in all
       (97.65 ns)
     - the APB side of the bridge only
   * - both
     - each its own minimum
     - both sides

After ``rst_n`` rises the block initializes its memories for 512 cycles, and every ``ready`` output, ``res_valid``
and ``evt_valid`` stay low until the 516th ``clk`` edge after the rise. The lengths count cycles of running clocks,
and the Specification's section on resets derives them.

Scan
----

Eight chains shift with ``scan_en`` and ``test_mode`` high and both resets held high. ``test_mode`` hands the raw
reset pins to the registers, so shifting never resets one. Both clocks shift at 40 ns (25 MHz). In the ``func``
mode ``scan_en`` and ``test_mode`` must be low.

.. list-table::
   :header-rows: 1
   :widths: 20 30 30 20

   * - Chain
     - Ports
     - Registers
     - Clock
   * - 0 to 6
     - ``scan_in[k]`` to ``scan_out[k]``
     - the ``clk`` registers, the spare flip-flops among them, in seven chains whose lengths differ by one register
       at most
     - ``clk``
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - the ``apb_pclk`` registers of the APB bridge alone
     - ``apb_pclk``

The chains are stitched after placement and ordered again by clock leaf once the clock tree is built. The
registers of one leaf are consecutive, each the nearest of its leaf to the one before, and the leaves follow the
tree's order, depth first. Most shift links therefore join two registers of one leaf. Each chain keeps the first
and last registers that placement chose beside its ports. The seven ``clk`` chains take consecutive parts of that
clock's leaf order, assigned so that the links from the ports' registers to the parts are shortest in total.

The flow writes the order of every chain to ``reports/scan_chains.txt`` in its folder (``build/flow``), one
register a line with its chain's number, from ``scan_in`` to ``scan_out``. The file is not among the hand-off
views, and the order belongs to the layout that wrote it.

Spare cells
-----------

Groups of spare cells are placed in free sites of the logic regions so that every register lies within about
150 um of a group, each region gets groups in proportion to its registers, and at least twelve stand within reach
of the context error log. Every group holds the cells below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Role
     - Cell
     - Function
   * - ``inv0``, ``inv1``
     - ``sky130_fd_sc_hd__inv_2``
     - inverter
   * - ``buf0``, ``buf1``
     - ``sky130_fd_sc_hd__buf_2``
     - buffer
   * - ``dly0``
     - ``sky130_fd_sc_hd__dlygate4sd3_1``
     - delay cell
   * - ``nand0``, ``nand1``
     - ``sky130_fd_sc_hd__nand2_2``
     - NAND2
   * - ``nor0``, ``nor1``
     - ``sky130_fd_sc_hd__nor2_2``
     - NOR2
   * - ``aoi0``
     - ``sky130_fd_sc_hd__a21oi_2``
     - AND-OR-invert, ``!((A1 & A2) | B1)``
   * - ``xor0``
     - ``sky130_fd_sc_hd__xor2_2``
     - XOR2
   * - ``mux0``, ``mux1``
     - ``sky130_fd_sc_hd__mux2_2``
     - MUX2
   * - ``dff0``, ``dff1``
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - scan flip-flop with reset
   * - ``tie``
     - ``sky130_fd_sc_hd__conb_1``
     - tie cell

Every instance is named ``spare_gNN_ROLE``, where ``NN`` numbers the group from 00. The tie's low output drives
the group's own net ``spare_gNN_lo``, which holds every input of the combinational spares low, and their outputs
are left open. The spare flip-flops have ``D`` on the same net. They are clocked from the nearest ungated leaf of
``clk``, take the core's asynchronous reset and the scan enable, and lie in the ``clk`` chains, so the scan shift
covers them and they hold 0 in the ``func`` mode. The flow writes each group's place and cells to
``reports/spares.txt``.

Release 3.0 has 44 groups, 660 spare cells and 44 ties (1.8% and 0.1% of the design's 36,662 placed cells).

A change in metal alone may use the spares. It cuts the tie wire of an input and routes the new connections on
met1 to met4, with new mcon contacts where it reaches a pin. The placement, li1 and the layers below it, met5 and
via4 are not changed.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result in the hand-off run
   * - abstract against the GDS and the DEF: size, pins, layers, open tracks, keep-out
     - pass (``make check-abstract``); a copy with one pin moved one met3 track fails with 4 failures
       (``make check-abstract-bad``)
   * - models against flat timing at each corner
     - 8 ps at most (ss), 5 ps (tt), 2 ps (ff), on fourteen ports
   * - rule report on the routed database
     - passes: no clock trunk net of 874 below met3, no padding missing, no block wire on a reserved met4 track

Not checked: the SRAMs' own timing at the slow and fast corners, for which the kit has no view, so that the paths
through them rest on the factors above and are estimates; the kit's density rules, which the sign-off DRC deck does not run; the abstract in a chip-level router; a timing model of the
``shift`` mode; and the antenna figures that the abstract carries for each pin, which come from the router.
