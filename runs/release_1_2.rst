Closure for release 1.2
=======================

Release 1.1 (layout of commit 69cfb3a) routed clean and met every register path, but bought hold with area and
left three rows open: the die area, setup on three scan inputs in the func mode (-0.013 ns) and two slew misses
on one net (1.023 ns). This record gives, for hold, the scan inputs and slew, the cause read from release 1.1's
reports, each attempt and the figures before and after. Trials ran in scratch copies of the flow from release
1.1's placement (the netlist, floorplan and placement do not change); each is named by a letter below and was
judged behind the tree and on the routed layout, with sign-off's ``slack`` and ``electrical`` classes where it got
that far (``signoff run --only slack,electrical``). The release run is the whole sign-off run that the README names.

Hold
----

Release 1.1 put 6,187 hold buffers behind the tree (15% of its 41,990 placed cells; about 580 in release 1.0).
Each chain of hold buffers on the routed layout was traced to the pins it feeds and the cell that drives it
(6,185 chains; ``make margins`` on release 1.1's layout, below):

.. list-table::
   :header-rows: 1

   * - Pins fed
     - Chains
   * - SCD alone (scan shift links)
     - 5,669
   * - D and SCD of one register
     - 274
   * - SCD with another data pin (A2, B2, B1, A1, A)
     - 42
   * - D alone
     - 139
   * - other data pins alone (B2, A, A0, A2)
     - 61

So 97% of the hold buffer chains end on an SCD pin, almost all from the previous register's Q: the shift-mode
links of the scan chains. The links split by clock leaf as follows (8,585 registers, 8,577 links in chain order):

.. list-table::
   :header-rows: 1

   * - Link
     - Links
     - Capture SCD behind a hold buffer
   * - launch and capture on one clock leaf
     - 3,793
     - 2,250 (59%)
   * - launch and capture on two leaves
     - 4,784
     - 3,733 (78%)

Most links within one leaf, where the clock skew changes by a few picoseconds, still got a buffer, so the cause is the
margin rather than the chain order. Before the hold repair behind the tree, with no margin, one endpoint missed
hold (by 0.033 ns, tree stage log of release 1.1); with the flat 0.25 ns margin, 8,015 endpoints fell short of it.
The margin had been set because routed shift paths had lost up to 0.46 ns against the estimate on an earlier
tree. On release 1.1's tree the change was measured register by register, from the tree stage's placement
estimate to sign-off's extraction at ff (ff_n40C_1v95, scan enable free):

.. list-table::
   :header-rows: 1

   * - Measure
     - Within one leaf
     - Between two leaves
     - D pins
   * - change of clock skew on a link, 99th percentile and largest (ns)
     - 0.001, 0.006
     - 0.017, 0.061
     - 
   * - loss of hold slack at ends left under 0.35 ns behind the tree, 99th percentile and largest (ns)
     - 0.035, 0.059
     - 0.043, 0.106
     - 0.076, 0.097
   * - arrival change of a register's clock pin, 5th to 95th percentile (ns)
     - 0.021 to 0.072, the same within a leaf to 0.006
     -
     -

Routing moved no link by more than 0.106 ns of hold slack, and a leaf's registers by the same amount to within
6 ps. So the margin behind the tree is now that largest loss, 0.11 ns, for every path, and the ECO rounds repair
on the routed database whatever still misses. Ordering the chains by clock leaf after the tree would shorten the
links between leaves from 4,784 to about one for each of the 636 leaves, but at a margin of 0.11 ns the links
between leaves lose at most that margin, so the chain order was left as it is and the scan chains, tree and their
review stand unchanged. Balancing the tree again on routed arrivals was not tried: the arrivals moved by 0.02 to
0.07 ns, evenly within a leaf.

Scan inputs
-----------

In release 1.1 three scan inputs missed setup at ss in the func mode by up to 0.013 ns (``scan_in[6]`` to
``u_regs.class_ticks[73]``). Their 10 ns budget leaves 2.55 ns of the period, of which the SCD pin's setup time
(0.82 ns on sdfrtp_2) and a hold delay cell behind the input (0.47 ns at ss) took half, and the first register of
the chain was clocked 0.50 ns before the register that the budget counts from. The input's hold budget is 0.1 ns
after the mean arrival, and an early capture register makes hold easier, not harder: the delay cell was there only
for the flat 0.25 ns margin. At 0.11 ns the tree stage puts no delay cell behind any scan input. On the release 1.2 layout, timed by the layout
tool with sign-off's parasitics of that run (``report`` of the paths from each ``scan_in`` port, func mode), the
scan inputs of ``clk`` meet setup at ss by +0.314 to +0.676 ns (``scan_in[6]`` to ``u_regs.class_ticks[73]``:
+0.501 ns against -0.013) and hold at ff by +0.147 to +0.268 ns; sign-off's worst setup endpoint at ss is
``evt_ready`` to a heap read enable (+0.126 ns). The chain heads were left where they are, so the scan chains are
unchanged.

Slew
----

The two misses of release 1.1 sat on one net from ``rebuffer7407``, whose pins span 630 um but whose route ran
2,249 um round the channel between heap7 and heap8 (0.361 pF in the flow's extraction, 0.422 pF in sign-off's).
The ECO rounds read it at 0.873 ns and kept a 5% margin, so they left it. The flow's extraction (the layout tool's,
with the kit's slow rules and no coupling) and sign-off's were compared net by net on release 1.1's routed layout,
by routed length (total net capacitance at ss):

.. list-table::
   :header-rows: 1

   * - Routed length (um)
     - Nets
     - Flow, mean (pF)
     - Sign-off, mean (pF)
     - Ratio, mean
     - Ratio, 90th percentile
     - Ratio, largest
   * - 200 to 400
     - 2,698
     - 0.059
     - 0.058
     - 0.985
     - 1.080
     - 1.364
   * - 400 to 600
     - 879
     - 0.101
     - 0.103
     - 1.023
     - 1.104
     - 1.537
   * - 600 to 900
     - 625
     - 0.149
     - 0.153
     - 1.026
     - 1.079
     - 1.297
   * - 900 to 1,300
     - 287
     - 0.233
     - 0.237
     - 1.022
     - 1.055
     - 1.148
   * - over 1,300
     - 44
     - 0.306
     - 0.317
     - 1.036
     - 1.111
     - 1.169

On the nets long enough to reach the slew limit (over 900 um) sign-off read up to 1.169 times the flow's
capacitance, so the ECO rounds now keep 15% of the limit in hand (1 - 1/1.169 = 14.5%); shorter nets differ more
in ratio but carry too little to reach the limit. The flow's extraction also read hold slack at ff up to 0.061 ns
above sign-off's (0.017 ns on 99% of the scan links, 0.050 ns at D pins), which is the ECO rounds' hold margin.

Measurements
------------

``make margins MARGIN_PARASITICS=DIR`` gives the tables of this record from a layout's databases and a sign-off
run's parasitics (``flow/measure.tcl`` in the layout tool, ``scripts/margins.py``): the tree stage's database on
the placement estimate, the routed database with sign-off's parasitics and with the flow's, the scan order, the
hold buffer chains and both extractions at ss. Run on release 1.1's build with the parasitics of its second run,
it gave the figures above. Run on release 1.2's (``MARGIN_PARASITICS=build/signoff/release13/parasitics``):

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.1
     - Release 1.2
   * - hold buffer chains; on SCD pins
     - 6,185; 5,985
     - 643; 473, all on links between two leaves
   * - hold slack lost in routing at ends left under 0.35 ns behind the tree, largest: one leaf, two leaves, D pins (ns)
     - 0.059, 0.106, 0.097
     - 0.066, 0.104, 0.070
   * - hold slack read by the flow's extraction above sign-off's at ff, largest: SCD, D (ns)
     - 0.058, 0.061
     - 0.064, 0.036
   * - sign-off's capacitance over the flow's on nets routed over 900 um, largest ratio
     - 1.169
     - 1.173

The margins hold on release 1.2 but for 4 ps of the ECO rounds' hold margin, which no round needed.

Trials
------

Every trial starts from release 1.1's placement, with the tree stage's hold margin and the ECO rounds as given.
"Routed" is the flow's own reading of the routed layout before the ECO rounds (the layout tool's extraction, scan
enable free for hold); "round 1" is its reading after the first ECO round, which is kept only if it gains.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold margin behind the tree; ECO rounds
     - Hold buffers behind the tree
     - Routed: setup, hold (ns); slew misses; nets routed over 900 um
     - Round 1
     - Sign-off (slack, electrical)
   * - release 1.1
     - 0.25 ns; repair of slew and load with 5% margin
     - 6,187 (8,015 ends short of the margin)
     - +0.052, +0.194; 344; not counted
     - kept (two rounds)
     - setup -0.013 ns on 3 scan inputs, hold +0.210 ns, 2 slew misses
   * - a
     - 0.11 ns; the same with 15% margin, hold repair, and a buf_4 on the wire nearest the middle of each net routed
       over 900 um
     - 643 (1,455 ends)
     - +0.193, +0.074; 352; 335
     - 335 nets split, 204 repair buffers, 116 cells legalized over 12 rows away (one by 444 um); setup -2.334 ns,
       18 slew misses, 75 long nets: refused
     - not run
   * - b
     - 0.05 ns; as a
     - 504 (310 ends)
     - -0.014, +0.036; 347; 343
     - 23 hold buffers; setup -1.592 ns: refused
     - not run
   * - c
     - a's routed layout without ECO rounds
     - 643
     - as a
     - none
     - setup +0.122 ns, hold +0.058 ns (ff); 332 slew misses at ss, on the scan enable's SCE pins (1.568 ns), 1 at tt
   * - d
     - 0.11 ns; the split at the point of the wire farthest from both ends, after the repair of slew
     - 643
     - as a
     - 305 nets split, 80 cells legalized over 12 rows away (one by 585 um), 9,009 tracks of overflow in the
       incremental route; setup -3.113 ns, 444 slew misses: refused
     - not run
   * - e
     - 0.11 ns; no split, the rule's load (900 um of wire and the pins) as the load limit of each such net's driver
     - 643
     - as a
     - 447 buffers in 420 nets; setup -1.562 ns, 15 slew and 5 capacitance misses, 123 long nets: refused
     - not run
   * - f
     - as e, on the 305 nets with 1 ns of setup slack or more
     - 643
     - as a
     - 409 buffers in 382 nets; setup -1.100 ns, 19 slew and 53 capacitance misses, 133 long nets: refused
     - not run
   * - g (taken)
     - 0.11 ns; 15% slew margin, hold repair where an end misses 0.06 ns, the rule as a bar: no round may leave
       more nets routed over 900 um
     - 643
     - as a
     - 63 repair buffers; setup +0.149 ns, hold +0.075 ns, 7 slew misses, 317 long nets: kept; round 2 (9
       buffers): +0.148 ns, no slew or capacitance miss, 312 long nets: kept
     - setup +0.126 ns, hold +0.062 ns (ff); slack and electrical pass at every corner in both modes

The messages of commits 44df8eb and f208e37 call trial g "trial b"; the names here are those of this record.

A first run of trial a also let the hold repair run on the routed layout where no end missed its margin; the
layout tool then pads ends that meet it narrowly, and put in 940 buffers. Since then the rounds call the hold
repair only where an end misses, with the layout tool's own option for that (``tools/README.rst``).

Trial a against b decided the margin: at 0.05 ns the tree stage put in 139 fewer buffers, but the routed layout
missed hold in the flow's reading and setup by 0.014 ns, and the ECO round that mended hold lost setup. At 0.11 ns
no end missed hold on the routed layout, in the flow's reading or at sign-off (trial c, +0.058 ns before any ECO
round), and the ECO rounds had nothing to repair for hold.

Trials a, d, e and f applied the longest-wire rule to the routed length by repair, in three different ways; each
lost at least 1.1 ns of setup and was refused. The cause in a and d is the channel between heap7 and heap8,
through which the long vertical nets of the heap pass: a buffer at the middle of such a net, or at the far corner
of its detour, falls where no row is free, the legalizer moves it up to 585 um, and the new nets are routed round
the channel again (net19676: 519 um of span, 1,768 um of route). In e and f the repair of slew and load buffered
the nets under the rule's load limit with buf_4 cells that drove 0.19 pF at 1 ns each, on the heap's late paths
(``u_heap.odd_from[0]`` to ``u_heap.u_level9.port1_read_pending``, four such buffers). So the rule stands on the
routed length as a bar for the rounds rather than as a repair: the rounds count the nets routed over 900 um
(335 after the route, 312 after the rounds in g) and keep no round that leaves more; these nets also lose their
antenna diodes and are routed again. What closed the slew row is the margin measured above.

Release 1.2 run
---------------

The release run is ``make signoff SIGNOFF_FLAGS=--record`` at commit f208e37 (the layout of commit 44df8eb, with
the pending rows of this release) from a clean checkout, on 8 threads: the flow to GDS took 3 minutes and sign-off
21. It gives SIGNOFF OPEN with 27 classes passing and one item open, the die area; the rule report, the floorplan
check, the scan shift simulation (8 chains, 1,278 shifts) and the four-state reset simulation pass, and the target
exits 0. The layout is the one of trial g, byte for byte (the ECO stage's kept DEF has the same hash). Release 1.1's
figures are those of its second run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - placed cells (sign-off)
     - 41,990
     - 36,487
   * - hold buffers: tree stage, ECO rounds
     - 6,188, 0
     - 643, 0
   * - placed cells without hold buffers and tree cells (1,405 tree cells in both)
     - 34,397
     - 34,439
   * - cell area (um2)
     - 491,129
     - 444,859
   * - total power at ss, workload activity (mW)
     - 105.18
     - 104.59
   * - leakage (mW)
     - 0.438
     - 0.395
   * - hold buffers in sign-off's per-instance power table (mW, share of its 65.2 and 64.6 mW)
     - 0.555 (0.9%)
     - 0.038 (0.1%)
   * - setup at ss, func (ns)
     - -0.013 (3 scan inputs)
     - +0.126
   * - hold at ff, tt, ss (ns)
     - +0.210, +0.304, +0.593
     - +0.062, +0.135, +0.378
   * - slew misses at ss, tt, ff
     - 2, 0, 0
     - 0, 0, 0
   * - clock latency at ss, skew, port skew (ns); clock-pin slew (ps)
     - 4.00, 0.487, 0.237; 110
     - 4.02, 0.500, 0.218; 107
   * - IR drop, worse rail
     - 0.154%
     - 0.154%
   * - global-route overflow: placement, behind the tree, route stage (tracks)
     - 5, 1, 0
     - 5, 2, 4
   * - routing, antennas, DRC, LVS
     - clean
     - clean
   * - rule report: trunks below met3, padding, reserved tracks
     - 0 of 898, none missing of 2,952, none
     - 0 of 898, none missing of 2,952, none

The power table of sign-off lists each instance's power with the activity annotated but is written apart from the
total, so its sum (64.6 mW) is below the reported 104.59 mW; the shares are read from it. The hold buffers took
0.52 mW less and the leakage fell by 10%; the total fell by 0.59 mW. Hold at ff is now +0.062 ns, of which the
margins above leave the measured routing loss; it passes at every corner in both modes. The clock skew rose by
13 ps with the different cells beside the leaves, within the clocks class.

The route stage's global route now has 4 tracks of overflow, on four gcell edges one track over at the east edge
of the position macro (x = 1,415 um, y = 966 to 1,035 um), where release 1.1 had none there; the detailed router
clears them, and routing and DRC are clean. It is listed as not held.

``make signoff`` at commit d538a49, in a clean checkout beside the specification's locked copy, rebuilt the same
layout (the final DEF has the same SHA-256) and gave SIGNOFF OPEN with 29 classes passing, lock (3 of 3) and the
record (18 of 18) among them, the die area the only open item; the post-checks pass and the target exits 0. In the
first clean checkout, outside that folder, lock was not applicable and the record was written, not compared.

Under the release bars (``signoff run signoff/xcm.toml --release``) on the same layout: SIGNOFF FAIL with 28 classes passing, the record
among them (18 of 18 figures as recorded); only goals fails, on the die area, since the bars admit no open item.

Hand-off views
--------------

``make handoff HANDOFF_PARASITICS=build/signoff/release13/parasitics THREADS=4`` in the same checkout built the
views from the release 1.2 layout and the run's parasitics, each corner's timing view in a session of its own. The
abstract check passes (1,111 pins in the abstract, the DEF and the GDS; 2,017 open pieces of the reserved met4
tracks, none closed by the block's metal), and ``make check-abstract-bad`` fails the shifted pin with 4 failures,
as it must. The models differ from flat timing of the routed netlist by at most 0.008 ns at ss, 0.005 ns at tt and
0.002 ns at ff. Clock latency of ``clk`` at the port registers, mean and spread: 3.862 and 0.402 ns at ss, 2.199
and 0.246 ns at tt, 1.430 and 0.144 ns at ff.

Not done, and weak points
-------------------------

- The longest-wire rule is not enforced on the routed length: three ways of repairing it (trials a, d, e and f)
  each lost over 1 ns of setup. It is a bar for the ECO rounds, and 312 nets stay routed over 900 um; their slew
  meets the limit at sign-off with the 15% margin.
- The scan chains keep their order by placement, so 4,784 of the 8,577 shift links still cross two clock leaves,
  and all 473 hold buffer chains on SCD pins of release 1.2 sit on such links. Ordering by leaf would save most of
  them; it was not built, since the target is met without it.
- The margins rest on measurements of release 1.1's tree and routes. Measured again on release 1.2 (Measurements), the
  flow's extraction read hold slack up to 0.064 ns above sign-off's, 4 ps more than the ECO rounds' margin; no
  round repaired hold, and sign-off's hold at ff is +0.062 ns. A change to the tree or the floorplan needs them
  measured again with ``make margins``.
- The route stage's global route has 4 tracks of overflow, where release 1.1 had none.
- The ECO rounds still judge on the layout tool's extraction, which keeps no coupling; the margins cover the
  difference measured on release 1.1.
