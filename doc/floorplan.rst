Floorplan
=========

The ``xcm`` block is laid out flat on sky130hd with eight SRAM macros, which take three quarters of the core. The
header queues, the arbiter and the context pipeline sit in one region at the west end of a band between two macro
rows, under and over the context macros that they read, and the timer heap sits in a second region beside and under
the north-east keep-out, surrounded by the heap's own macros. This document gives the outline, the arrangement,
the channels, the pins, the power grid and the clock tree as the flow builds them (``flow/settings.tcl``,
``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/place.tcl`` and ``flow/cts.tcl``).

Outline
-------

Utilization is the standard-cell area over the core less the macros and the keep-out, and the outline starts at
45%. The core is therefore the macros, the keep-out and the synthesized cells at 45%:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - six 512x32 macros of 683.10 by 416.54 um, two 256x32 macros of 479.78 by 397.50 um
     - 2,088,656
   * - keep-out, 400 by 300 um
     - 120,000
   * - synthesized standard cells (24,360 cells, header queue depth 3), over 0.45
     - 632,400
   * - core
     - 2,841,056

The die is 1.6 times as wide as tall and adds a margin of 12 sites (5.52 um) east and west and two rows (5.44 um)
north and south to the core. After snapping to sites and rows the die is 2,146.36 by 1,340.96 um and the core
2,135.32 by 1,330.08 um, which gives the synthesized cells 45.06% of the free core. Scan flip-flops, port buffers and
repair bring the placed cells to 62.04%, and the clock tree and its repairs to 64.65%. Sign-off's reading, which
counts the macros and taps as well, is 88.2% and 88.3%. The rows cover only 533,000 um2 of the 632,000 um2 of free
core, because the tap insertion drops the rows of the outer channels, which are under 14 um tall beside the halo,
so the placed cells fill 74% of the rows.

Arrangement
-----------

The macros stand in three rows. The south row lies along the core's south edge and the north row along its north
edge, each with a channel of at least 12 um to the edge, because every edge of these macros carries pins. The middle
row is centred between them and holds three macros only, flush with the east side, so that the west end of the band
between the outer rows is free for logic. Every macro's top edge lies 0.8 um above a line of the 6.9 um gcell grid.

.. list-table::
   :header-rows: 1

   * - Row
     - Macro
     - Orientation
     - Lower left (um)
     - Faces
   * - south
     - context0
     - R0
     - 25.30, 18.96
     - read port up to the west region
   * - south
     - context1
     - R0
     - 752.56, 18.96
     - read port up to the south channel
   * - south
     - heap9
     - MX
     - 1,449.46, 18.96
     - port 0 up to the south channel
   * - middle
     - context3
     - MX
     - 438.38, 460.56
     - west edge on the west region
   * - middle
     - heap7
     - MX
     - 1,135.28, 465.80
     - port 0 up to the heap region
   * - middle
     - heap8
     - MX
     - 1,628.86, 465.80
     - port 0 up under the keep-out
   * - north
     - context2
     - MX
     - 25.30, 902.16
     - read port down to the west region
   * - north
     - position
     - R0
     - 722.20, 902.16
     - east edge on the heap region

The rows follow from the macros' widths. Three 512x32 macros take 2,049 um of the 2,133 um width, and next to the
keep-out the north row has room for two, so the eight macros need three rows over at least 792 um of the width.
Putting only three macros into the middle row leaves a band 467 um tall, whose west end (430 by 461 um) is the
only large region that can face both the west pins and two context macros' read ports. The heap's region is what is
left beside and under the keep-out, and the heap macros are turned so that their port 0, which carries the write
data and one read port, faces it or the channel that leads to it. The outer rows start 20 um from the west edge, so
that the write data of context0 and context2, on their far edges, can reach the west region around their ends. The
middle row ends 30 um short of the east edge, where the host, result and event pins are.

Regions
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Logic
   * - west
     - x 5 to 435, y 439 to 899
     - header queues, arbiter, context pipeline, command queue, most of the register file
   * - north-east
     - x 1,408 to 1,738 above y 905, and x 1,738 to 2,138 from y 866 to 1,035
     - heap register levels, sift engine, operation queue, timebase
   * - bus gap
     - x 708 to 753, south row
     - APB bridge and part of the register file
   * - channels
     - between the rows
     - SRAM capture and write registers, buffers

No region is fenced. The placer places every cell by its wires, and soft blockages keep logic out of the channels
wherever a middle row macro has a south or north row macro beside it, since those channels carry the wires between
the two regions. Registers that capture an SRAM's read data are moved to the macro's pins before the final
placement.

Channel budget
--------------

Every net between the west region and the heap region or the east pins crosses the stretch where all three rows
overlap, from x 438 to 1,405 um. There the channels are 13.5, 25.1, 25.1 and 16.8 um high from south to north,
80.5 um in all.

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets across it (placed design)
     - met1 tracks
     - met3 tracks
   * - x = 500 um
     - 723
     - 236
     - 118
   * - x = 800 um
     - 555
     - 236
     - 118
   * - x = 1,100 um
     - 454
     - 236
     - 118
   * - x = 1,380 um
     - 528
     - 236
     - 118
   * - edge of the west region
     - 867
     - 344 tracks of all layers, as the router counts them
     -

The met1 count is before the rails of the channel rows and the SRAM pins' own escapes. The cuts carry 1.3 to 2
times as many nets as tracks, and global routing ends with 50,670 tracks of overflow at placement and 53,999 behind
the clock tree, as the run record of arrangement D gives. A split that left only the header queues and the arbiter
west of the stretch would cross it with about 230 nets (the registered header fields and the host commands), but
the east side would then have to hold the pipeline, the register file and the heap, about 310,000 um2 of cells, in
the 350,000 um2 that it has with its channels.

Pins
----

The header streams take the west edge between the south row's top and the north row's bottom, from y 892.5 down to
445.6 um. From north to south they are the valid and ready of ``hdr_rx0``, ``hdr_tx0``, ``hdr_rx1`` and ``hdr_tx1``,
then the data from bit 191 down to bit 0, the four streams' bits of one weight side by side in that order. The pins
lie on met3 and met1 in turn, 0.576 um apart, so that each layer's pins are 1.15 um apart, because the 776 pins need
528 um of edge on met3 alone. The link layer's bus must arrive in this order. Each bit slice of the four queues and
the arbiter's multiplexer then lies beside its own pins.

The host, result and event links take the east edge beside the middle row, in the southern half, on met3 from y
445.7 to 660.6 um. From south to north they are ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``[127]``, then
the result and event links in the same pattern.

The south edge carries ``clk``, ``rst_n`` and the APB ports in the gap after context0, on met2 from x 709.6 to 751.4
um, and ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` in the gap after context1, from x 1,436.8 to
1,448.8 um.

Power grid
----------

The supplies are ``vccd1`` and ``vssd1``. Every row has met1 rails of 0.48 um. Met4 stripes 1.6 um wide repeat every
58.88 um, 2.30 um from the origin, halfway between two reserved met4 tracks. The reserved tracks lie every 3.68 um
from 0.46 um, and the stripe pitch is 16 of their periods, so no stripe touches one. Met5 straps 3.0 um wide every
100 um stand for the chip's straps and are the block's supply pins. The SRAMs' met4 rings join the met5 straps
through a macro grid with the 3 um halo. No supply shape on met1 to met4 enters the keep-out.

Clock tree
----------

``clk`` and ``apb_pclk`` enter on the south edge in the bus gap. Both trees are built after placement from
``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, with ``clkbuf_16`` at the root and a skew limit of 0.15 ns. The
clock nets keep the default width and spacing and route on met3 and met4 only, apart from pin access, which the
router's clock layer range enforces and the rule report checks.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Latency at ss (ns)
     - Skew (ns)
   * - ``clk``
     - 8,514
     - 1,018
     - 4.28 to 4.60
     - 0.319
   * - ``apb_pclk``
     - 87
     - 7
     - 0.85
     - 0.002

The tree builder reports 0.32 ns of skew on ``clk`` and still takes its 0.15 ns limit as met. Sign-off's clock
check, which judges the arrivals at the port registers and the slew at every register, passes on this tree.

The constraints are read again once the tree stands, so that the port budgets count from the mean arrival at the
registers. Setup is then repaired with 0.1 ns of margin, and hold with 0.1 ns at the fast corner with ``scan_en``
free, so that the chains' shift paths are repaired too.
