Arrangement D: logic band with the heap macros around the north-east
=====================================================================

This is the arrangement of the flow. It keeps arrangement C's band and west logic region, and turns every heap
macro's port 0 towards the heap region beside and under the keep-out. The outer rows stand 20 um off the west edge,
so that context0 and context2 reach their far edges around their west ends, and the middle row 30 um off the east
edge, where the host, result and event pins now lie. The bus, clock and reset pins sit in a 44 um gap after
context0, next to the pipeline and the register file. Soft blockages keep logic out of the channels wherever a
middle row macro has a south or north row macro beside it.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros from their edge
     - Orientation
     - Span (um)
   * - south, y 18.96 to 435.50
     - context0, context1, heap9
     - R0, R0, MX
     - 25.30 to 2,132.56
   * - middle, y 460.56 to 877.10
     - heap8, heap7, context3
     - MX, MX, MX
     - 438.38 to 2,108.64
   * - north, y 902.16 to 1,318.70
     - context2, position
     - MX, R0
     - 25.30 to 1,405.30

From C to D
-----------

Each step was judged at global route on the same synthesized netlist (24,063 cells, depth 3).

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow
   * - arrangement C
     - 83,890
   * - heap7 and heap8 turned MX, port 0 north
     - 75,994
   * - soft blockages over the channels of the three-row stretch
     - 65,203
   * - position table in R0 beside the heap region
     - 59,719
   * - bus, clock and reset pins in a gap after context0
     - 57,594
   * - rows, channels and pins found by query in the flow's own scripts
     - 54,606
   * - outer rows 20 um off the west edge, east pins beside the middle row
     - 50,670

Tried and dropped: the position table in the south row and heap9 in the north (56,478), a 45 um east strip
(54,925), a second region for the heap in the middle band (67,134), rows cut out of the channels in place of soft
blockages (75,289), soft blockages over the outer channels as well (64,476, WNS -7.84 ns), and the header streams
one after another on the west edge (59,868, WNS -1.74 ns against -0.56 ns).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Arrangement C
     - Arrangement D, placed
     - Arrangement D, clock tree
   * - Placed cells
     - 32,653
     - 32,234
     - 32,285
   * - Utilization, cells over core less macros and keep-out
     - 62.5%
     - 61.5%
     - 63.2%
   * - Utilization, cells, taps and macros over core
     - 87.8%
     - 87.6%
     - 88.0%
   * - WNS / TNS (ns)
     - -1.06 / -3.57
     - -1.07 / -1.90
     - -0.10 / -0.18
   * - Hold (ns)
     - 0.100
     - 0.161
     - 0.101
   * - Overflow met1 / met2 / met3 / met4
     - 17,894 / 24,511 / 18,253 / 23,232
     - 12,758 / 12,567 / 12,403 / 12,942
     - 13,482 / 13,188 / 13,658 / 13,671
   * - Overflow in all
     - 83,890
     - 50,670
     - 53,999

.. image:: arrangement_d_density.png
.. image:: arrangement_d_overflow.png

The overflow did not reach zero, and its cause lies in the macros' width. The eight macros are 5,058 um wide
together against a core 2,133 um wide, and under the keep-out only two fit one above the other, so three rows overlap
over at least 792 um of the width whatever the arrangement. There the channels leave 80 um of height, about 236
met1 and 118 met3 tracks, for everything that passes between the west logic region and the heap region and east
pins. The placed design has 454 to 723 nets across vertical cuts through that stretch. The router gives the same
picture for the west region::

    [WARNING GRT-1285] 867 nets must cross the edge of the area from (0.0, 427.8) to (441.6, 903.9) um, but at
    these settings the router counts 344 tracks across it, so the route can't finish.

A split that left only the header queues and the arbiter west of that stretch would cross it with about 230 nets
(the registered header fields and the host commands), but the east side would then have to hold the pipeline, the
register file and the heap, about 310,000 um2 of cells, in the 350,000 um2 that it has with its channels.

Not done
--------

The tree was built and timing repaired behind it, but routing stopped at global route with the error that keeps
detailed routing from starting on an overflow. No detailed route, antenna repair, fill, stream or rule report was
run on this arrangement. The rule report and the stream were run only on the tree's database and on a small test
layout.
