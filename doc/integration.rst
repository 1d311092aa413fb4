Integration notes
=================

The ``xcm`` block is delivered as a hard macro for the adapter's chip. ``make handoff`` writes its views into
``build/handoff``: the GDS, a LEF abstract, a Liberty timing view for each of the three corners, the final netlist,
the parasitics that sign-off extracted at each corner, and the functional and shift-mode constraints. The block is
not signed off, and the views come from a layout whose routing is not clean (see the README).

Outline and obstructions
------------------------

The die is 2,146.82 by 1,340.96 um. The abstract obstructs met1 to met3 over the whole die but the keep-out, and met4
over the whole die but the keep-out and the reserved tracks.

* The keep-out is the north-east corner from x 1,741.30 um and y 1,035.52 um to the die's edges. It is open on every
  layer for the chip's fuse bank with the port World Wide Names, and the block places and routes nothing there.
* One met4 track in four is reserved for chip routing: the tracks at x = 0.46 + 3.68 k um, 0.3 um wide, run from the
  south edge to the north edge. The abstract leaves each of them open with its spacing.
* met5 carries only the supply straps, which stand for the chip's straps and are the block's supply pins
  (``vccd1`` and ``vssd1``, 3 um wide every 100 um). The chip's met5 straps must land on them.

Pins
----

The header streams are on the west edge, with the four streams' bits of one weight side by side, as the Floorplan
document gives the order. The link layer's bus must arrive in that order, on met3 and met1 in turn. The host, result
and event links are on the east edge, in its southern half. ``clk``, ``rst_n``, the APB ports and the scan ports are
on the south edge.

Every ``ready`` and ``valid`` output comes from a register, and every port is timed against a driver of
``sky130_fd_sc_hd__buf_2`` and a load of 10 fF. Budgets are counted from the mean clock arrival at the block's
registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget in and out (ns)
   * - header streams
     - ``clk``
     - 5.0
   * - host, result and event links
     - ``clk``
     - 6.3
   * - APB
     - ``apb_pclk``
     - 8.0
   * - scan, in shift mode
     - both at 40 ns
     - 10.0

Clocks and resets
-----------------

``clk`` runs at 12.55 ns and ``apb_pclk`` at 20 ns, asynchronous to each other. Each reset is asserted
asynchronously and released through a two-register synchronizer in its own domain. ``rst_n`` must stay low for at
least 16 ``clk`` cycles and 8 ``apb_pclk`` cycles, and ``apb_presetn`` for at least 8 ``apb_pclk`` cycles. After
``rst_n`` rises the block initializes its memories for 512 cycles with every ``ready`` low.

Test
----

With ``test_mode`` and ``scan_en`` high both clocks shift eight chains from ``scan_in`` to ``scan_out``: chains 0
to 6 hold 1,214 ``clk`` registers each and chain 7 the 87 ``apb_pclk`` registers. ``test_mode`` selects the raw
reset pins, so that shifting never resets a register. Both must be low in normal operation.
