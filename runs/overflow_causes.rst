Where the global route overflows
================================

Arrangement D leaves about 53,000 tracks of overflow at placement. The trial placements below were made on the
netlist of the one-hot heap read source (24,383 cells), each from the floorplan on, and judged at the global route
that ends the placement step.

Overflow by place
-----------------

The global router writes the 20,000 worst gcell edges into its congestion report. On the placement of the current
flow they hold 43,084 of the 56,453 tracks of overflow behind the clock tree, and 91% of those lie on gcells with no
capacity at all, that is over a macro::

    violation type: Horizontal congestion
        comment: capacity:0 usage:17 congestion:17
        bbox = (434.7000, 462.3000) - (441.6000, 469.2000) on Layer -

.. list-table::
   :header-rows: 1

   * - Over
     - Overflow in the report (tracks)
     - Mostly
   * - context0
     - 9,362
     - vertical
   * - context3
     - 9,001
     - horizontal
   * - context2
     - 6,642
     - vertical
   * - channels and logic regions
     - 5,252
     - both
   * - heap8
     - 4,284
     - vertical
   * - position
     - 4,013
     - horizontal
   * - heap7
     - 3,856
     - vertical
   * - context1 and heap9
     - 674
     - horizontal

The horizontal overflow over context3 is the crossing of the three-row stretch that the channel budget in the
floorplan document foresees (723 nets against about 350 tracks at x = 500 um). The vertical overflow over
context0 and context2 comes from their write ports, which face the core's edges while their read ports face the
west region, and that over heap7 and heap8 from their second ports, which face away from the heap region. The
router crosses the macros where the channels around them are full.

Room for the cells
------------------

The rows cover 533,000 um2 of the 632,000 um2 of core left by the macros and the keep-out, because the 3 um halo
and the snapping of rows to the macro edges take the rest. The placed cells take 392,000 um2 without taps, which
is 74% of the rows on average, and with the taps 87% in the west region and 85% in the north-east region. On met1
to met4 of this kit, about 68% is the most that a flat block routes clean at. The outline follows from the
specification's 45% of the synthesized cell area and is not enlarged to cure the overflow, so the cells cannot
spread further.

Changes tried
-------------

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Area (um2)
   * - current flow
     - -2.523
     - -4.02
     - 0.111
     - 52,974
     - 391,947
   * - no soft blockages over the channels
     - -0.911
     - -20.83
     - 0.143
     - 76,364
     - 393,998
   * - no soft blockages, 1.5 um halo
     - -0.419
     - -0.77
     - 0.165
     - 75,229
     - 392,509
   * - capture registers held at the macro pins during the timing-driven placement
     - -1.512
     - -22.85
     - 0.106
     - 69,386
     - not recorded
   * - outer channels of 17.2 um or more, so that they keep their rows
     - -0.261
     - -0.67
     - 0.130
     - 61,771
     - not recorded

The worst path of the current flow at placement is a scan shift path into u_heap.moving[12], which the repair
behind the clock tree mends. Opening the channels to logic spreads the cells further but puts the wires of the
crossing among them, and a narrower halo adds 8,500 um2 of rows that change nothing. Holding the capture
registers at the pins keeps the level 9 outputs within their 27.6 fF, which the current flow breaks at 30 pins
(155 fF), but moves the long wires behind the registers into the channels.

The outer channels hold no rows at all. The tap insertion drops every row piece between a macro's halo and the
core's edge when that piece is under 14 um tall, and beside the 3 um halo the 13.5 um and 16.8 um outer channels
leave 10.5 and 13.8 um. The cells of the ports that face the core's edges (the write ports of context0, context1
and context2, and the second port of heap9) therefore stand in the next free rows, up to 770 um away, and buffers
inserted beside these pins were moved just as far by legalization. Outer channels of at least 17.2 um keep
22,500 um2 more rows and let the placement come close to its timing, but take 6.9 um from each of the channels
between the rows, and the overflow rose to 61,771. None of the four was taken.

A clock tree whose leaves aim at 0.2 ns or 0.18 ns at the slow corner, in place of the libraries' 163 ps, was built
on two placements. It cut the insertion delay from 3.8 to 4.1 ns down to 3.4 to 3.8 ns on one and raised it to 4.8
to 5.2 ns on the other, and on the routed layouts the slew at the typical corner reached 151 and 163 ps against
sign-off's 150. It was not taken either. The repair of the scan enable tree after the timing-driven placement was
taken: it cut the slew misses at tt_025C_1v80 from 323 pins to 25 on the same netlist.
