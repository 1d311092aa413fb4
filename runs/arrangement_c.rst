Arrangement C: a logic band
===========================

Two macro rows were laid along the south and north core edges and only three macros went into the band between
them, flush with the east edge, so that the west end of the band became one logic region of 455 by 467 um for the
header queues, the arbiter and the pipeline. context0 below it and context2 above it turned their read ports to
it, and context3 stood at its east side. The heap logic had the region beside and under the keep-out. The header
pins ran along the band's west edge on met3 and met1 in turn, since 776 pins need 528 um of edge on met3 alone.

.. list-table::
   :header-rows: 1

   * - Row
     - Macros, west to east
     - Orientation
     - Span (um)
   * - south, y 18.96 to 435.50
     - context0, context1, heap9
     - R0, R0, MX
     - 8.74 to 2,085.64
   * - middle, y 460.56 to 877.10
     - context3, heap7, heap8
     - MX, R0, R0
     - 465.06 to 2,135.32
   * - north, y 902.16 to 1,318.70
     - context2, position
     - MX, MX
     - 8.74 to 1,388.74

The channels were 13.5, 25.1, 25.1 and 16.8 um from south to north, as in arrangement B, but all three rows now
overlap over only 924 um of the width. The header queues became compact, and their own nets fell from about 1.0 m
to 0.2 m of half-perimeter length. The overflow that remains lies on the macros around the logic region and on heap7
and heap8, which the heap's nets cross to reach heap9 and the position table::

    met1     187148   111220   59.43%  11 / 0 / 17894
    Total    632566   424591   67.12%  22 / 9 / 83890

.. list-table::
   :header-rows: 1

   * - Figure
     - Arrangement B
     - Arrangement C
   * - Placed cells
     - 33,545
     - 32,653
   * - Utilization, cells over core less macros and keep-out
     - 64.0%
     - 62.5%
   * - Utilization, cells, taps and macros over core
     - 88.1%
     - 87.8%
   * - WNS / TNS at placement (ns)
     - -1.70 / -55.66
     - -1.06 / -3.57
   * - Overflow met1 / met2 / met3 / met4
     - 41,424 / 29,675 / 42,672 / 28,018
     - 17,894 / 24,511 / 18,253 / 23,232
   * - Overflow in all
     - 141,789
     - 83,890

.. image:: arrangement_c_density.png
.. image:: arrangement_c_overflow.png

Arrangement D grew out of this one. No clock tree was built and nothing was routed in detail.
