Runs
====

One line for each run that decided something, newest last. Slack is at the slow corner with ideal clocks and
estimated wires until the clock tree is built, and hold at the fast corner. On a routed layout both are sign-off's,
on extracted wires. Overflow is the global router's total over met1 to met4. DRC is the count of sign-off's DRC
markers. Area is the placed standard-cell area without taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `fenced regions <first_placement.rst>`_
     - global route
     - -28.34
     - -4380
     - 0.133
     - 462,891
     - not routed
     - 411,258
   * - `seeded regions <first_placement.rst>`_
     - global route
     - -0.09
     - -0.09
     - 0.112
     - 150,548
     - not routed
     - 394,715
   * - `outline at the planned cell area <first_placement.rst>`_
     - global route
     - -0.90
     - -2.20
     - 0.165
     - 137,786
     - not routed
     - 403,067
   * - `first arrangement, current RTL <first_placement.rst>`_
     - global route
     - -1.02
     - -3.11
     - 0.118
     - 130,214
     - not routed
     - 377,622
   * - `first arrangement at queue depth 3 <arrangement_b.rst>`_
     - global route
     - -2.63
     - -2.63
     - 0.167
     - 142,868
     - not routed
     - 408,916
   * - `arrangement B, rows pushed east <arrangement_b.rst>`_
     - global route
     - -1.70
     - -55.66
     - 0.167
     - 141,789
     - not routed
     - 402,420
   * - `arrangement C, logic band <arrangement_c.rst>`_
     - global route
     - -1.06
     - -3.57
     - 0.100
     - 83,890
     - not routed
     - 392,622
   * - `arrangement D, heap macros around the north-east <arrangement_d.rst>`_
     - global route
     - -1.07
     - -1.90
     - 0.161
     - 50,670
     - not routed
     - 386,765
   * - `arrangement D behind the clock tree <arrangement_d.rst>`_
     - clock tree, global route
     - -0.10
     - -0.18
     - 0.101
     - 53,999
     - not routed
     - 397,225
   * - `current RTL behind the clock tree <signoff_first.rst>`_
     - clock tree, global route
     - -0.05
     - -0.08
     - 0.100
     - 50,967
     - not routed
     - 403,015
   * - `first routed layout and sign-off <signoff_first.rst>`_
     - GDS, sign-off (FAIL)
     - -1.02
     - -29.38
     - 0.023
     - 51,078
     - 14,714
     - 403,796
   * - `repair on global routes, not taken <signoff_first.rst>`_
     - detailed route, sign-off timing
     - -0.78
     - -4.00
     - 0.022
     - 51,078 before repair
     - not run
     - 413,823
   * - `second sign-off, heap read enables <signoff_grid.rst>`_
     - GDS, sign-off (FAIL)
     - -1.28
     - -57.05
     - -0.007
     - not recorded
     - 17,774 markers
     - 407,720
   * - `third sign-off, grid offset and macro obstructions <signoff_grid.rst>`_
     - GDS, sign-off (FAIL)
     - -1.24
     - -34.10
     - 0.017
     - 55,239
     - 18,136 markers
     - 408,448
   * - `placement of the current flow, one-hot heap read source <overflow_causes.rst>`_
     - global route
     - -2.52
     - -4.02
     - 0.111
     - 52,974
     - not routed
     - 391,947
   * - `no soft blockages over the channels, not taken <overflow_causes.rst>`_
     - global route
     - -0.91
     - -20.83
     - 0.143
     - 76,364
     - not routed
     - 393,998
   * - `no soft blockages and a 1.5 um halo, not taken <overflow_causes.rst>`_
     - global route
     - -0.42
     - -0.77
     - 0.165
     - 75,229
     - not routed
     - 392,509
   * - `capture registers held at the macro pins, not taken <overflow_causes.rst>`_
     - global route
     - -1.51
     - -22.85
     - 0.106
     - 69,386
     - not routed
     - not recorded
   * - `outer channels that keep their rows, not taken <overflow_causes.rst>`_
     - global route
     - -0.26
     - -0.67
     - 0.130
     - 61,771
     - not routed
     - not recorded
   * - `fourth sign-off, frozen RTL <signoff_freeze.rst>`_
     - GDS, sign-off (FAIL)
     - -1.10
     - -17.76
     - 0.036
     - 54,327
     - 26,461 markers
     - 409,000
   * - `fifth sign-off, without the macro output buffers <signoff_freeze.rst>`_
     - GDS, sign-off (FAIL)
     - -1.92
     - -57.09
     - 0.030
     - 54,255
     - 15,960 markers
     - 401,468
   * - `hand-off views of the fourth run's layout <handoff_views.rst>`_
     - hand-off views, on the fourth run's routed database
     - -1.11, flat at ss from the written constraints
     - not recorded
     - not recorded
     - the fourth run's
     - not run
     - the fourth run's
   * - `arrangement D on the goal outline <arrangements.rst>`_
     - global route
     - -1.72
     - -25.26
     - 0.111
     - 34,661
     - not routed
     - not recorded
   * - `arrangement E on the goal outline <arrangements.rst>`_
     - global route
     - -1.53
     - -39.62
     - 0.167
     - 35,492
     - not routed
     - not recorded
   * - `arrangement V on the goal outline <arrangements.rst>`_
     - global route
     - -1.20
     - -58.36
     - 0.166
     - 52,951
     - not routed
     - not recorded
   * - `arrangement F on the goal outline <arrangements.rst>`_
     - global route
     - -2.07
     - -48.83
     - 0.146
     - 36,722
     - not routed
     - not recorded
   * - `sixth sign-off, arrangement F at 1.16 times the core <closure.rst>`_
     - GDS, sign-off (FAIL)
     - -3.09 (ports), -1.48 (registers)
     - not recorded
     - 0.067
     - 33 at placement
     - 1 marker
     - 404,243
   * - `part7: east pins beside the heap region, first ECO <closure.rst>`_
     - GDS, sign-off's layout classes
     - -1.71
     - -17.04
     - 0.113
     - 0 at placement
     - 0 markers
     - not recorded
   * - `part8: wire estimates at the extracted capacitance <closure.rst>`_
     - GDS, sign-off's layout classes
     - +0.07
     - 0
     - 0.070
     - 0 at placement
     - 1 marker
     - not recorded
   * - `part9: capture rows under heap9, position turned <closure.rst>`_
     - GDS, sign-off's layout classes
     - -0.14
     - -0.45
     - 0.091
     - 0 at placement
     - 1 marker
     - not recorded
   * - `seventh sign-off, final layout <closure.rst>`_
     - GDS, sign-off (OPEN), commit 4a21a73 from a clean checkout
     - -0.43
     - -3.01
     - 0.036
     - 2,022 at placement, 9 at routing
     - 0 markers
     - 425,274
   * - `release run on the final layout <closure.rst>`_
     - sign-off with the release bars (FAIL: slack, electrical, goals)
     - -0.43
     - -3.01
     - 0.036
     - the seventh run's
     - 0 markers
     - 425,274
   * - `heap register levels in a fence <release_1_1.rst>`_
     - global route
     - -2.01
     - -80.03
     - 0.167
     - 4,995
     - not routed
     - not recorded
   * - `tie cells beside their loads, static nets repaired, buf_4 the weakest buffer <release_1_1.rst>`_
     - global route
     - -0.90
     - -15.81
     - not recorded
     - 10
     - not routed
     - not recorded
   * - `flow3: built tree, compact regions, gates in place <release_1_1.rst>`_
     - GDS, sign-off's slack, electrical, clocks, antenna and routing classes
     - +0.00
     - 0
     - -0.307
     - 924 at placement, 0 at routing
     - not checked
     - not recorded
   * - `t1: gates copied into a second region, hold margin 0.25 ns <release_1_1.rst>`_
     - GDS, sign-off's slack, electrical and clocks classes
     - +0.13
     - 0
     - 0.078
     - not recorded
     - not checked
     - not recorded
   * - `release 1.1 run <release_1_1.rst>`_
     - GDS, sign-off (OPEN: slack, clocks, electrical, goals), commit b89d0a2 from a clean checkout
     - -0.07
     - -0.11
     - 0.201
     - 5 at placement, 2 at routing
     - 0 markers
     - 487,187
   * - `release 1.1 under the release bars <release_1_1.rst>`_
     - sign-off with the release bars (FAIL: slack, clocks, electrical, goals)
     - -0.07
     - -0.11
     - 0.201
     - the release 1.1 run's
     - 0 markers
     - 487,187
   * - `t3: clock leaves bounded in span, trunks kept on met3-met4 <release_1_1.rst>`_
     - GDS, sign-off's slack, electrical and clocks classes, rule report
     - +0.01
     - 0
     - 0.206
     - 5 at placement, 0 at routing
     - not checked
     - not recorded
   * - `t9: static nets estimated with their wire in every repair <release_1_1.rst>`_
     - GDS, sign-off's slack and electrical classes
     - -0.05
     - -0.05
     - 0.181
     - 14 at routing
     - not checked
     - not recorded
   * - `t11: ECO rounds with slew margin, static nets counted <release_1_1.rst>`_
     - GDS, sign-off's slack and electrical classes
     - -0.01
     - -0.03
     - 0.210
     - 5 at placement, 0 at routing
     - not checked
     - not recorded
   * - `t12: ECO rounds judged on OpenROAD's extraction <release_1_1.rst>`_
     - ECO stage (first round refused, setup -0.689 ns on the flow's reading)
     - not checked
     - not checked
     - not checked
     - the t11 route's
     - not checked
     - not recorded
   * - `second release 1.1 run <release_1_1.rst>`_
     - GDS, sign-off (OPEN: slack, electrical, goals), commit f28ef8f from a clean checkout
     - -0.01
     - -0.03
     - 0.210
     - 5 at placement, 0 at routing
     - 0 markers
     - 491,129
   * - `second release 1.1 run under the release bars <release_1_1.rst>`_
     - sign-off with the release bars (FAIL: slack, electrical, goals)
     - -0.01
     - -0.03
     - 0.210
     - the second release 1.1 run's
     - 0 markers
     - 491,129
   * - `a: hold margin 0.11 ns, ECO splits at the middle of long routes <release_1_2.rst>`_
     - ECO stage (round refused, setup -2.334 ns on the flow's reading)
     - +0.19 routed, flow's reading
     - 0
     - 0.074, flow's reading
     - 5 at placement, 2 behind the tree, 4 at the route stage
     - not checked
     - not recorded
   * - `b: hold margin 0.05 ns <release_1_2.rst>`_
     - ECO stage (round refused, setup -1.592 ns on the flow's reading)
     - -0.01 routed, flow's reading
     - not recorded
     - 0.036, flow's reading
     - not recorded
     - not checked
     - not recorded
   * - `c: a's routed layout without ECO rounds <release_1_2.rst>`_
     - GDS, sign-off's slack and electrical classes (332 slew misses at ss)
     - +0.12
     - 0
     - 0.058
     - as a
     - not checked
     - not recorded
   * - `d: ECO splits at the far corner of each detour <release_1_2.rst>`_
     - ECO stage (round refused, setup -3.113 ns)
     - as a
     - as a
     - as a
     - as a, 9,009 in the ECO's incremental route
     - not checked
     - not recorded
   * - `e, f: the longest-wire rule as a load limit in the ECO rounds <release_1_2.rst>`_
     - ECO stage (rounds refused, setup -1.562 and -1.100 ns)
     - as a
     - as a
     - as a
     - as a
     - not checked
     - not recorded
   * - `g: hold margin 0.11 ns, 15% slew margin, the rule as a bar <release_1_2.rst>`_
     - GDS, sign-off's slack and electrical classes (pass)
     - +0.13
     - 0
     - 0.062
     - as a
     - not checked
     - 444,859
   * - `release 1.2 run <release_1_2.rst>`_
     - GDS, sign-off (OPEN: goals), commit f208e37 from a clean checkout
     - +0.13
     - 0
     - 0.062
     - 5 at placement, 2 behind the tree, 4 at the route stage
     - 0 markers
     - 444,859
   * - `release 1.2 under the release bars <release_1_2.rst>`_
     - sign-off with the release bars (FAIL: goals)
     - +0.13
     - 0
     - 0.062
     - the release 1.2 run's
     - 0 markers
     - 444,859
   * - `release 1.2 run again, beside the locked copy <release_1_2.rst>`_
     - GDS, sign-off (OPEN: goals; lock and record pass), commit d538a49 from a clean checkout
     - +0.13
     - 0
     - 0.062
     - the release 1.2 run's
     - 0 markers
     - 444,859
   * - `revision 2 trial a: first patch, whole-layout route <rev2_eco.rst>`_
     - GDS, sign-off's frozen, equiv, rtl, slack, electrical and routing classes (equiv and rtl FAIL: the log's
       bits 0 to 8 after a clearing write; 1,099 nets rerouted)
     - +0.16
     - 0
     - 0.061
     - not recorded
     - not checked
     - not recorded
   * - `revision 2 trials: the changed nets routed alone, other wires held <rev2_eco.rst>`_
     - flow only (detours, flow's setup -10.4 ns; or 3,144 router violations)
     - -10.4 on the flow's reading
     - not recorded
     - not recorded
     - not recorded
     - not checked
     - not recorded
   * - `revision 2 trial c: rare-net patterns, read-data XOR between its inputs <rev2_eco.rst>`_
     - GDS, the same classes (slack FAIL: -0.249 ns on ``hold_address`` to ``core_read_data[1]``)
     - -0.25
     - -0.25
     - 0.061
     - not recorded
     - not checked
     - not recorded
   * - `release 1.3 run, revision 2 <rev2_eco.rst>`_
     - GDS, sign-off of ``xcm_rev2`` (FAIL: ``grid``, 200 supply pins of the ECO's cells and fill on no net;
       goals open), commit a9348e6 from a clean checkout
     - +0.17
     - 0
     - 0.062
     - the ECO's incremental routes closed with 0 violations
     - 0 markers
     - 445,270
   * - `release 1.3 run, release 1.2 <release_1_2.rst>`_
     - GDS, sign-off (OPEN: goals), commit 22d6fe5 from a clean checkout, the same DEF as release 1.2
     - +0.13
     - 0
     - 0.062
     - the release 1.2 run's
     - 0 markers
     - 444,859
   * - `release 1.3 run, revision 2 after the supply pin fix <rev2_eco.rst>`_
     - GDS, sign-off of ``xcm_rev2`` (OPEN: goals, die area and rerouted nets), commit 0505940, same checkout
     - +0.17
     - 0
     - 0.062
     - as above
     - 0 markers
     - 445,270
   * - `release 1.3 run <rev2_eco.rst>`_
     - GDS, sign-off of both (``xcm`` OPEN: die area; ``xcm_rev2`` OPEN: die area and rerouted nets), commit
       fffd08e from a clean checkout, ``make signoff`` exits 0
     - +0.13 and +0.17
     - 0
     - 0.062
     - release 1.2's; the ECO as above
     - 0 markers
     - 444,859 and 445,270
   * - `release 2.0 first run: twelve-cell spare groups after the timing-driven placement <release_2_0.rst>`_
     - GDS, sign-off in the working tree, stopped after ``drc`` (all classes run pass), commit b474930
     - not recorded
     - 0
     - not recorded
     - 0
     - 0 markers
     - not recorded
   * - `release 2.0 second run: fifteen-cell groups, twelve beside revision 2's changed registers <release_2_0.rst>`_
     - GDS, sign-off (FAIL: ``antenna``, one net into a macro pin on met4; goals open), commit 21d3aa3 from a
       clean checkout
     - +0.41
     - 0
     - 0.105
     - 0
     - 0 markers
     - 442,381
   * - `release 2.0 run <release_2_0.rst>`_
     - GDS, sign-off (OPEN: die area), commit 125d92f from a clean checkout, ``make signoff`` exits 0 and
       builds the views
     - +0.41
     - 0
     - 0.105
     - 0
     - 0 markers
     - 442,381 (433,891 without the spares)
   * - `revision 3 in metal alone, first assignments (release 2.1) <release_2_1.rst>`_
     - held-wire route of the changed nets (45 pins shut in; then 0 violations with 11 diodes inserted; then 1 to 3
       violations left at group 50)
     - not timed
     - not timed
     - not timed
     - not recorded
     - router only
     - 442,381 (no cell changed)
   * - `revision 3 in metal alone, nearest-first assignment (rev3c) <release_2_1.rst>`_
     - GDS, sign-off (OPEN: slack, electrical, frozen li1 as a tool row, die area), working tree at commit 5573acb;
       the same from a clean checkout of 02d1772
     - -8.24
     - -68.02
     - 0.104
     - not recorded
     - 0 markers
     - 442,381 (no cell changed)
   * - `revision 3 in metal alone, repair round on the routed wires (trial) <release_2_1.rst>`_
     - GDS of the trial route, the layout tool's timing on its extraction (62 cuts, 21 served); not signed off
     - -8.83
     - -40.4
     - 0.108
     - routed in five rounds
     - not run
     - 442,381 (no cell changed)
   * - `release 2.1 run, revision 3 on the timing-driven assignment (rev3t) <release_2_1.rst>`_
     - GDS, sign-off of both (``xcm`` OPEN: die area; ``xcm_rev3`` OPEN: slack on 14 endpoints, electrical, die
       area), commit 7e10ba1 from a clean checkout, ``make signoff`` exits 0 and builds both levels' views
     - -8.92
     - -53.97
     - 0.105
     - routed in five rounds, 19 short neighbours released
     - 0 markers
     - 442,381 (no cell changed)
   * - `release 3.0, first layout of revision 3 with the heap's mend and the SRAM factors <release_3_0.rst>`_
     - GDS, sign-off in the working tree: first slack and electrical alone (441 slew misses at ss), then, with the
       SRAM pin limit mended, the whole run (FAIL: structure, bench, coverage, mutants, gatesim, record) and the
       rule report (one net into a dummy load counted as a trunk); commit 2e147e5 with the constraints and make
       changes uncommitted
     - +0.036
     - 0
     - 0.114
     - not recorded
     - 0 markers
     - 449,218
   * - `release 3.0, outline sized from revision 3's cells at a growth of 1.17 (trial) <release_3_0.rst>`_
     - GDS of the flow; not signed off (ECO round dropped on an unclosed route)
     - -0.088 (flow)
     - not recorded
     - 0.096 (flow)
     - 3 at placement
     - not run
     - not recorded
   * - `release 3.0, first run <release_3_0.rst>`_
     - GDS, sign-off (OPEN: the locked heap run in bench and gatesim, coverage, mutants, die area), commit 9c93985
       from a clean checkout, ``make signoff`` exits 0 and builds the views
     - +0.04
     - 0
     - 0.114
     - 0
     - 0 markers
     - 449,218 (441,891 without the spares)
   * - `release 3.0 run, with the locked bench's updated heap run <release_3_0.rst>`_
     - GDS, sign-off (OPEN: die area), commit a658a5d from a clean checkout, ``make signoff`` exits 0 and builds
       the views; the same RTL, constraints and flow as the run at 9c93985, and the same figures
     - +0.04
     - 0
     - 0.114
     - 0
     - 0 markers
     - 449,218 (441,891 without the spares)
   * - `release 3.0 run, with setup uncertainty on the SRAMs' clock pins <release_3_0.rst>`_
     - GDS, sign-off (OPEN: die area), commit d271018 from a clean checkout, ``make signoff`` exits 0 and builds
       the views; the same RTL and flow, the same DEF and the same figures as the run at a658a5d
     - +0.04
     - 0
     - 0.114
     - 0
     - 0 markers
     - 449,218 (441,891 without the spares)
