Release 3.0
===========

Release 3.0 is a new layout of revision 3 of the design (the held heap error log, ``ID`` 0x58434D03) with the
heap's mend for upset words: a word of levels 7 to 9 that fails its parity check is never compared, moved or
written again, but removed, and a sift that meets one ends with a rebuild of the heap. The constraints time the
SRAMs at ss and ff with factors derived from the kit's data. The die, the macros and the pins are release 1.2's.
Release 2.1 (revision 3 in metal alone on release 2.0, timing open) is replaced, and its flows are no longer built
(they run at commit 15abc4f).

Unless a line names another run, the figures come from the release run: ``make signoff SIGNOFF_FLAGS=--record``
on a clean checkout of commit d271018 (39 minutes on 8 threads, beside CI on 6: the flow to GDS, the whole
sign-off, the project's checks and the hand-off views), which exits 0. Its RTL and flow are those of commit
9c93985, whose run laid the release out first; its constraints give the SRAMs' clock pins setup uncertainty beside
their hold uncertainty (below, Uncertainty on the SRAMs' clock pins), from which the flow builds the same layout.
Every figure that the runs at 9c93985, a658a5d and d271018 wrote is the same to its last digit (each left
``runs/signoff.csv`` unchanged). The bench is the specification's locked copy whose heap run expects an upset last
word to be dropped (below, The locked heap run).

Sign-off, in short::

    PASS  lock, size, design, structure, grid, crossings, equiv, placement, antenna, macros, routing
    PASS  parasitics, electrical, corners, slack, power, lvs, bench, coverage, rtl, constrained, exceptions
    PASS  clocks, sdc, ir, drc, mutants, gatesim
    OPEN  goals        3 of 4 items passed (die_area_um2: 3.4769e+06, at most 3e+06)
    SIGNOFF OPEN xcm_rev3 (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.036424 hold_slack_ns=0.11422 power_mw=104.98 synth_cells=24735
    cell_area_um2=4.4922e+05 die_area_um2=3.4769e+06 wire_length_um=3.1149e+06

Bench 15 of 15 items (the locked bench's ten runs, revision 3's heaplog run and the bench's checks of the design,
clocks and reset), gatesim 22 of 22 (the eleven runs on each netlist), coverage 98.06% of lines and 98.27% of
branches (98.1% and 98.3% by the design's own bench alone), and mutants 27 of 30 (90%; 86.7% by the design's own
bench alone) and 20 of 20 in control logic. ``signoff run signoff/xcm_rev3.toml --release`` on the same layout (at
a658a5d and again at d271018) gives SIGNOFF FAIL with 29 classes passing (the record among them, 18 of 18 items
within 2% of ``runs/signoff.csv``) and goals failing on the die area alone, since the release bars admit no open
item.

The project's checks on the layout in the same run all pass: the rule report (874 trunk nets, none below met3 beyond
pin access; 3,128 padded cells; no block wire on a reserved track), the unread inputs (306, all in reserved or
unchecked fields), the floorplan, spare and scan check, the scan shift through all eight chains (1,294 shifts), the
four-state reset simulation, the spare reach (revision 2's patch on 102 spare cells of 15 groups), the SRAM margins,
the paths through the SRAMs and the upset bench (U1 to U4 and the divider run). The hand-off views are built from the
layout and that run's parasitics: the abstract check passes (2,017 pieces of reserved track, none closed by the
block's metal), and the models lie within 0.008 ns of flat timing at ss, 0.005 ns at tt and 0.002 ns at ff.

The mend
--------

A sift read of an upset word used to count and log it and then use the entry as read. Three cases at the ports
showed what one upset bit did (the upset bench, ``make upset``, on the design before the mend):

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Case
     - Before the mend
     - After
   * - U1
     - a second event tagged 477.0, at 476.0's deadline 0x457d5, 261,595 cycles after the close of 476; with 477
       closed first, 477.0 fired 25,981 cycles after the close's result
     - 477.0 once, at its own deadline; nothing after either close
   * - U2
     - 464.1 removed by the close of 358 (a stale position named its slot), and 359.0 fired at 358.0's deadline
     - 464.1 leaves at its deadline; nothing after the close of 358
   * - U3
     - 127.0 held behind 129.0 to 131.0, 46,147 ticks late
     - 127.0 leaves first, within 3 cycles of its deadline

The heap unit bench gained the upset child of a pop's sift-down and the upset last word of a delete; both fail on
the design before the mend. A review of the changed plan (design review D1 to D8) found no case in which one upset
word costs another timer, and seven faults of the text, all mended in the documents.

A rebuild of 1,021 entries takes at most 4,575 cycles. The synthesized netlist grew from 24,084 cells of revision
2 to 24,735 (revision 3 and the mend), and the cells entering placement from 335,967 to 341,553 um2.

The locked heap run
-------------------

The specification's locked bench has a run ``+test=heap`` whose case "a heap word parity error at level 7" inverts
parity bit 31 of 163.0's word in node 128. The copy of that bench that the first release run (commit 9c93985) used
expected the pop that takes the last entry to keep the timer, ``STATUS`` reading 127 armed timers. The mended heap
drops the upset word, so there the run failed at::

    ERROR 167950.4 ns [heap] edge 13382: register 004 reads 007e0001 (pslverr 0), expected 007f0001 under mask 07ff0001

and four more checks that build on that count and node followed; bench and gatesim on both netlists stood open, and
sign-off judged neither coverage nor mutants, since it does so only when every run passes.

The specification's locked copy now expects the drop: ``STATUS`` reads 126, the close of the lost timer's exchange
meets a slot beyond the size, logs a mismatch at slot 127 and removes nothing, and the reopened timer brings the
heap back to 127 entries, so the later cases start from node 128 as before. ``tb/`` holds that copy, and revision
3's bench patch is regenerated on it; under the held log the mismatch at slot 127 is a repeat of the held parity
error, which leaves ``[30]`` clear. In the release run the heap run passes in bench and in gatesim on both
netlists, and coverage and mutants are judged (figures above). The survivors are three registers whose reset the
specification says cannot be seen at the ports (``u_pipe.d_corrected``, the request synchronizer's output and the
heap's dequeue pulse).

``rtl/`` with the locked bench, ``signoff run signoff/xcm.toml --only lock,design,bench,coverage,mutants`` on the
same clean checkout (at a658a5d and again at d271018, with the same figures): all five pass, with the bench 14 of 14 items, coverage 91.09% of lines and 90.09% of
branches, and mutants 26 of 30 (86.7%) and 20 of 20 in control logic. Its margins are thin because this
configuration has neither the upset bench nor the ``heaplog`` run, which reach the heap's removal and rebuild;
``u_heap.upset_node[8]`` stuck at 0 survives here and is caught by the upset bench's U4 in the release. ``rtl/``'s
layout is not built in this release, so its gatesim and layout checks were not run.

The project's own runs follow the mend: the revision 3 bench's ``heaplog`` run was rewritten to the new rule (a
repeat of the held error is a new fault on the same slot, and the log is read between a both-children step's two
reports) and passes, and fails on the design before the mend; the heap unit bench's cases of a word upset in
memory expect the new outcome and gained two cases.

SRAM timing
-----------

The SRAMs have a Liberty view at TT, 1.8 V and 25 C alone. The constraints now scale their arcs and setup checks by
2.20 at ss and their arcs by 0.58 at ff, and hold their hold checks with 0.074 ns of uncertainty at their clock
pins; the Integration notes derive the factors (``make sram-margin``). The paths that start or end at a macro,
apart from the rest (``make macro-paths``, on the release's layout and its sign-off parasitics), in ns, with the
failing endpoints in brackets::

    mode   corner        check  from macros  to macros   other
    func   ss_100C_1v60  setup  3.219 (0)    0.133 (0)   0.036 (0)
    func   ss_100C_1v60  hold   5.988 (0)    0.557 (0)   0.414 (0)
    func   tt_025C_1v80  hold   6.120 (0)    0.260 (0)   0.196 (0)
    func   ff_n40C_1v95  hold   6.245 (0)    0.162 (0)   0.114 (0)
    shift  ss_100C_1v60  setup  16.944 (0)   23.883 (0)  2.246 (0)
    shift  ff_n40C_1v95  hold   19.970 (0)   0.162 (0)   0.114 (0)

The worst path into a macro runs from ``evt_ready`` to an address pin of heap level 7 (0.133 ns), and the worst
from one is a read of heap level 9 into its capture register (3.219 ns of the half cycle). These figures rest on
the typical view and are estimates. On a layout of the design before the mend with the flow's parasitics the same
report gave 0.521 ns into the macros at ss under the old constraints and 0.397 ns under the new.

Uncertainty on the SRAMs' clock pins
------------------------------------

Up to commit 4c1e7d2 both modes' constraints set uncertainty on the SRAMs' clock pins (``clk0`` and ``clk1`` of the
eight macros, 16 pins) with ``-hold`` alone, 0.074 ns in place of the clocks' 0.05 ns. Uncertainty on a pin is to
give both setup and hold, since a timer that takes a pin's value in place of its clock's would time the setup
checks at those pins with none; sign-off's constraint check passed the constraints without reading this. From
commit d271018 the pins take the clocks' 0.38 ns for setup as well, and ``make sram-margin`` fails constraints whose
uncertainty on the macros' clock pins gives setup or hold alone, or less setup uncertainty than the clocks. Its bad
case, a copy of the functional constraints without the pins' setup line, fails with one failure, and so does each
mode's constraints at commit 4c1e7d2.

The open timer of this flow and of sign-off had already taken the clocks' 0.38 ns for those setup checks. On the
release's layout routed from commit 4c1e7d2, with the flow's own parasitics, func at ss, the worst path into a
macro (``evt_ready`` to ``u_heap.u_level9.g_512.u_macro/addr0[1]``) shows 0.380 ns of clock uncertainty and
+0.063 ns of slack under either set of constraints, and the worst hold path into one (to
``u_pipe.g_word[3].u_sram.g_512.u_macro/addr0[1]``) 0.074 ns and +0.610 ns. From the constraints of d271018 the flow
builds the same netlist and the same placed, clock-tree, routed and final DEF, byte for byte, as from those of
4c1e7d2, and the release run gives the figures above. The constraints as sign-off read them, and the hand-off
constraints, list 0.38 ns of setup and 0.074 ns of hold uncertainty on each of the 16 pins.

Layout
------

The first layouts of the release showed four faults, each mended before the release run:

- Slew: 441 misses at ss on scan enable pins. The flow's ECO round repaired them but was dropped, since it also
  buffered an address path into an SRAM and lost setup (-0.377 ns in the flow's timing). The flow's copies of the
  SRAM views removed the kit's 0.04 ns limit on address and mask pins, which left the library's default of 0.5 ns
  there, where sign-off holds those pins to the constraints' 1.0 ns. The copies now take the constraints' limit,
  and both rounds are kept.
- Structure: 11 header bits newly unread and 29 listed ones now read, since synthesis keeps or drops the queue
  registers of unchecked header bits stream by stream. The allow list is now written from the netlist
  (``make unread-inputs-write``) and held to it and to the unchecked fields (``make unread-inputs``).
- Rule report: ``clknet_clk_leaf_2``, the last stage's net into an SRAM's clock pin and one of the tree builder's
  dummy loads, counted as a trunk and dropped 2.7 um on met2 to its buffer's pin, 0.2 um beyond the pin-access
  margin. Routing it again alone, and again with a met3 blockage on that track, gave the same. A dummy load drives
  nothing and is no buffer stage, so the rule report and the route stage count as trunks only the nets into tree
  cells that drive a net (874 trunk nets).
- Outline: revision 3 with the rebuild enters placement with 341,553 um2 of cells, over the 338,318 um2 that
  release 1.2's outline was sized for. Sized again in steps of 0.01, arrangement F missed the band budget at 1.15
  (twelve cuts over 70%) and 1.16 (a channel of 27 um at 136%), and at 1.17 it fitted but its layout kept 3 tracks
  of overflow at placement, its ECO round could not close the route and was dropped, and the flow's setup was
  -0.088 ns with 180 slew misses. Release 1.2's die is a growth of 1.1572 on the new cells, where the budget fits
  (worst cut 69%), so the release keeps it: no overflow at placement, behind the tree or at the route stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 3.0
   * - synthesized cells, registers
     - 24,084, 8,534
     - 24,735, 8,609
   * - placed cells (sign-off); the design's own
     - 36,106; 35,290
     - 37,366; 36,662
   * - cell area
     - 442,381 um2
     - 449,218 um2 (spares 7,327)
   * - spare groups, cells, ties
     - 51, 765, 51
     - 44, 660, 44
   * - hold-repair cells (on scan inputs)
     - 168 (3)
     - 257 (5)
   * - setup at ss; hold at ff / tt / ss
     - +0.409; +0.105 / +0.162 / +0.386 ns
     - +0.036; +0.114 / +0.195 / +0.413 ns
   * - power; leakage
     - 104.91; 0.391 mW
     - 104.98; 0.396 mW
   * - clock latency at ss; skew; clock-pin slew
     - 3.84 ns; 0.507 ns; 111 ps
     - 3.90 ns; 0.406 ns; 109 ps
   * - IR drop, worse rail
     - 0.154%
     - 0.154%

The worst setup path at ss runs from ``evt_ready`` (6.3 ns of budget) through the expiry decision and the heap's
read issue, which now also serves the removal and rebuild states, to ``u_heap.odd_from[1]``.

Not run or not met
------------------

- The die area: 3,476,877 um2 against 3,000,000, the miss of every release since 1.2.
- The spares take 1.8% of the placed cells, where the plan gives about 1%, as in release 2.0.
- Not covered by a test: the arbiter's grants during a rebuild (review finding D1). The upset bench's three-cycle
  expiry check applies to events it judges to come from an idle heap, by its own estimate of the heap's busy
  times. A dropped last word that leaves the hole as the last node (D5) has a case in the heap unit bench, which
  CI runs and ``make signoff`` does not.
- The SRAMs' timing at ss and ff rests on factors over their typical view, not on a characterization.
- ``rtl/`` (``signoff/xcm.toml``) is judged on its function checks alone, its layout not being built; its coverage
  (91.09% and 90.09%) and mutants (86.7%) pass with little margin, since the upset bench runs on revision 3 only.
- Release 2.1's flows are not built at this commit; they run at commit 15abc4f.
- CI (``bash .ci/run``) on fresh clones with an empty HOME passed 18 of 18 steps on 6 threads: 12.0 minutes at
  commit 9c93985, 10.0 minutes at 22bacd9, 14.5 minutes at a658a5d beside the release run, 18.9 minutes at
  87f3485, and 21.4 minutes at d271018 beside the release run (the first two before coverage and mutants were judged
  in CI's release step).
