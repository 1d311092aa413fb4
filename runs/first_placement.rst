First placement of the first arrangement
========================================

The synthesis of the full RTL gives 21,859 cells and 261,966 um2 of standard cells, against the 375,000 um2 that
the plan estimated. The outline follows from that area at 45% of the core less the macros and the keep-out, so it
comes out at 2,128 by 1,330 um. The three rows of macros stand 1,250 um high and leave 70 um of channel in all:
13.9 um south of the south row, 20.9 um in each of the channels between the rows and 13.9 um above the north row.
The west strip is 43 um wide. The first runs below were made on earlier versions of the RTL, of 22,391 to 22,786
cells.

Fenced regions
--------------

Regions for the header queues, the heap and the links were first made fences. A fence closes its rows to every
other cell, the buffers of ports and of repair among them, and the rest of the logic found room only in the
channels. Legalization then moved cells by hundreds of microns::

    u_heap.state[0]$_DFFE_PP0P_/D    required 11.28   arrival 39.61   slack -28.34
    _16253_/Y (o21ai_0)  cap 0.139 pF  slew 7.33 ns

A fence for the header queues alone gave -5.46 ns and 168% routing demand, because the queues' 768 read bits then
had to leave a 43 um strip through the 22 um channels. The regions now only seed the placement: each region's
cells start spread over it, in pin order for the header queues, and the placer moves them by their wires.

Global route
------------

With seeded regions, capture registers moved to their macros' pins and the chains stitched, placement misses
timing by about a nanosecond, and global routing does not converge::

    Layer   Resource  Demand  Usage    Overflow
    met1     176225  153604   87.16%     45479
    met2     176049  139416   79.19%     19333
    met3     136778  138532  101.28%     46028
    met4      86731   72459   83.54%     19374
    GRT-9011 Tightest area (759.0, 400.2) (786.6, 427.8) um: 511%; 83.5% of the die is above 100%

Of the 20,000 worst gcells that the router lists, nine tenths of the overflow lies inside the macros, where no
track is free: the router has no other way across the stacked rows than the 24 um gaps between macros, the west
strip and the east column, and sends the rest over the macros. A run whose outline was sized for the planned cell area (utilization 0.33 of the current
cells, 124 um of channel) still overflowed by 137,786, so the channel height alone does not cure it.

.. list-table::
   :header-rows: 1

   * - Run
     - Channels (um)
     - WNS (ns)
     - Overflow
     - Placed utilization
   * - fenced regions
     - 15, 22, 22, 15
     - -28.34
     - 462,891
     - 67.7%
   * - seeded regions
     - 15, 22, 22, 15
     - -0.09
     - 150,548
     - 65.0%
   * - outline for 375,000 um2 of cells
     - 25, 37, 37, 25
     - -0.90
     - 137,786
     - 49.3%
   * - current RTL
     - 13.9, 20.9, 20.9, 13.9
     - -1.02
     - 130,214
     - 64.7%

Placed utilization rises from 45% to 65% through scan flip-flops (8,047 of them, 6.3 um2 each), padding and about
6,000 repair buffers.

Not checked
-----------

No clock tree was built and nothing was routed in detail, so the figures rest on estimated wires and ideal clocks.
The arrangement itself has to change before routing, by another row assignment, mirroring or macro order, as the
architecture's floorplan section foresees.
