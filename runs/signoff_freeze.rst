Fourth and fifth sign-off runs: the frozen RTL
==============================================

These runs take the frozen RTL and the final testbench through ``make signoff``. The fourth run (commit 924a0cb)
is the one that ``runs/signoff.csv`` records. Its layout is the one that the flow at commit c9a7da1 rebuilds: the
rebuilt ``7_final.def`` has the same SHA-256 as the one that sign-off read (2e57ecca...). The fifth run (commit
38b29ee) was made on the flow without the buffers beside the macro outputs and is kept for comparison.

.. image:: routed_layout.png

Changes before the runs
-----------------------

The last two RTL changes came from a report and from a failing case:

* The heap's read source is registered one-hot, once for each child. The third run's worst path spent 2.1 ns on
  decoding the two-bit source and fanning it out to the children's multiplexers.
* The sequence-initiative check applies inside an open sequence too. A received frame could continue and close a
  sequence that the adapter had opened. The testbench's ``meet`` run now has that case, and it fails on the RTL
  before the change.

The testbench gained cases that catch the surviving mutants (a single error at every codeword bit, a damaged
position of a timer that has left, level 7 deadlines with bit 17 set, and timers armed ahead of a core reset).
The layout flow repairs the scan enable tree again after the timing-driven placement, since one leaf had come to
drive 320 scan enables at 4.2 ns of slew, and puts a buffer beside each macro output whose loads lie over 100 um
away.

Result
------

The fourth run ends in SIGNOFF FAIL with 23 checks passed::

    SIGNOFF FAIL xcm (not signed off): 23 passed; failed: slack; open: routing, antenna, drc, lvs, electrical

The failed slack item is the output budget of the result link, which was not on the pending list when the run
started and is there now. All checks of function and logic pass: bench (ten runs), coverage (98.05% of lines,
98.33% of branches), mutants (27 of 30 and 17 of 20 in control logic), gate-level simulation of the synthesized
and the final netlist from three random starts and from all ones (20 of 20 items), equivalence, the RTL check
(116 of 26,360 compare points on 20,000 random cycles), structure and crossings. Placement, macros, grid, power,
static drop, corners, parasitics, clocks, constraints, exceptions and the three goals pass as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
     - Fifth run
   * - Setup at ss_100C_1v60 (ns)
     - -1.242 on 84 endpoints
     - -1.104 on 57
     - -1.923 on 120
   * - Output budget of res_data (ns)
     - +0.289
     - -0.233 on 8 outputs
     - -0.775 on 17
   * - Hold (ns)
     - +0.017
     - +0.036
     - +0.030
   * - Clock slew at the registers at tt_025C_1v80 (ps, at most 150)
     - 140.9
     - 124.2
     - 185.9 on 100 pins (fail)
   * - Slew misses at ss and tt
     - 360 and 147
     - 371 and 33
     - 520 and 217
   * - Capacitance misses at ss
     - 36
     - 35
     - 30
   * - Router violations left
     - 91,959
     - 92,495
     - 66,350
   * - Sign-off's DRC markers
     - 26,331
     - 26,461
     - 15,960
   * - Nets over the antenna ratio
     - 593
     - 614
     - 647
   * - Power (mW)
     - 105.4
     - 104.5
     - 103.2
   * - Static drop, worst rail
     - 0.155%
     - 0.155%
     - not recorded

The fourth run's worst setup path runs from level 8's captured read data through the child compare into level
9's address, and the result outputs miss where the result queue's multiplexer in the west region drives the east
pins. Both paths cross congested places, and the detailed routing, which leaves over 90,000 violations, lays their
wires differently in each run. The fifth run, whose placement differs only by the buffers beside the macro
outputs, came out worse on every timing figure and failed the clock slew at the typical corner, which shows how
far these figures move with the routing. The tree
of clk has 1,018 buffers in 13 levels with an insertion delay of 4.28 to 4.60 ns at the slow corner, and sign-off
reads a slew of 124 ps at the registers at the typical corner.

The project's own checks on the fourth layout: the floorplan check passes (45.06% synthesized and 62.04% placed
under the specification's reading of utilization, 87.66% with macros and taps), the scan shift simulation flushes
all eight chains, and the four-state simulation from reset finds no unknown control output. The rule report fails
on 183 of 495 clock trunk nets with wire below met3 and on 33 nets on reserved met4 tracks, and finds no padding
missing on 2,960 padded cells.

Not run
-------

No ECO stage was run on the routed database, because the detailed routing is far from closing and each further
router start on it moves the violations about. Density rules were not checked by sign-off's DRC deck.
