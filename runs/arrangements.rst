Arrangements at the goal outline, and the outline that routes
=============================================================

The goal outline is 3.0 mm2 (2,190.52 by 1,368.16 um), the die that 45% starting utilization gives on the cells
that enter placement (338,318 um2 with the scan flip-flops). Four arrangements were laid out on it from the same
synthesized netlist, each judged by the band budget (``make budget``) and by the global route at the end of
placement. None fits, so the die area goal is a listed miss, and arrangement F is laid out on the smallest larger
outline that the budget admits. The figures below come from the flow at this commit, run with ``ARRANGEMENT`` and
``OUTLINE_GROWTH`` set for each case.

The budget
----------

For every cut across the core, 10 um apart, the budget counts the nets that must cross it: the macro pins and
ports where they lie, and the logic of each region in the middle of its rows, with the cells that carry no name
given to the regions by a minimum cut of the netlist. A net that leaves a macro edge takes the band that edge faces,
or, where the cut runs through its own macro, the channel at that macro's nearer end, and the other nets fill the
free spans of the cut to one level of use. Tracks are counted on met1 and met3 across a vertical cut and on met2
and met4 across a horizontal one, less rails, pin access, the reserved met4 tracks and the stripes. No span may be
used above 70%, and the rows of each region must hold its logic at 60% density. ``make budget-bad`` sees the budget
reject arrangement D at the goal outline.

Arrangements tried
------------------

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Principle
     - Stretch cut (nets on tracks)
     - Worst cut
     - Rows and regions
     - Overflow at placement
     - Setup at placement (ns)
   * - D
     - three rows; headers and pipeline in the west region, heap in the north-east region
     - 596 on 440, 136%
     - 221% (channel between heap7 and heap8)
     - both regions over full
     - 34,661
     - -1.718
   * - E
     - contexts in the stretch; only the header queues west of it, all other logic in one region east of it
     - 825 on 513, 161%
     - 161%
     - both regions over full
     - 35,492
     - -1.527
   * - V
     - two columns of three macros and one of two under the keep-out, with logic columns between them
     - 540 on 441, 122%
     - 140%
     - middle column holds 108,498 of 242,859 um2
     - 52,951
     - -1.200
   * - F
     - D with wide channels beside the middle row's heap macros and east of it, row-free channels, capture rows
       under heap9, and the east pins beside the heap region
     - 614 on 445, 138%
     - 138%
     - rows hold 311,499 of 337,905 um2
     - 36,722
     - -2.072

D is the arrangement of the earlier layouts on the new outline. In E the logic shares one region, but every macro
in the stretch sends its data across it, and the headers' grant crosses it too. In V the three stacks leave each
logic column too little room. F keeps D's regions and opens the channels that the budget showed over-full, which on
the goal outline leaves its rows too short for the logic. None routes: D, the best at global route, still overflows
by 34,661 tracks.

Two more levers were tried on an earlier F through the budget alone. With the register file in the north-east
region the stretch cut rose from 590 to 620 nets, and with the command queue in the west region it fell to 588, so
the partition of D and F stands. Turning heap7 and heap8 on end (R90), so that their read and write edges face
channels into the heap region, failed at the power grid: their met4 rings then run parallel to the met5 straps and
have no via to them (PDN-0233). Swapping heap9 and position, so that heap9 faces the heap region from the north
row, made the extracted setup slack worse (-1.951 against -1.765 ns).

Outline
-------

The outline grows with the aspect ratio, the keep-out and the pin sides kept. The budget was run on F at each step
of 0.01 in the core's area:

.. list-table::
   :header-rows: 1

   * - Core area over the goal's
     - Die (um)
     - Stretch cut
     - Spans over 70%
   * - 1.14
     - 2,338.18 x 1,460.64
     - 592 nets on 793 tracks, 75%
     - 21
   * - 1.15
     - 2,348.30 x 1,468.80
     - 590 on 826, 71%
     - 14
   * - 1.16
     - 2,358.42 x 1,474.24
     - 588 on 845, 70%
     - 0
   * - 1.17
     - 2,368.54 x 1,479.68
     - 586 on 869, 67%
     - 0

At 1.16 the budget first fits, and the flow uses that outline: a die of 3,476,877 um2, 15.9% over the goal. The
stretch cut limits it, in the bands of the three-row stretch between x = 532 and 1,405 um. The global route at the
end of placement then has no overflow.

Pictures
--------

Overflow at placement on the goal outline, D and F (dark is over capacity, grey the keep-out):

.. image:: arrangement_goal_D_overflow.png
.. image:: arrangement_goal_F_overflow.png

Not checked: the budget counts tracks and nets, not vias or pin access, and its regions are where the logic is
meant to go, which the placer is not held to. The global route is the judge of each arrangement.
