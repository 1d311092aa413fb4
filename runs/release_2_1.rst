Release 2.1
===========

Release 2.1 is revision 3 of the design (``HEAP_ERR_LOG`` holds its first error, ``ID`` 0x58434D03) made in
metal alone on release 2.0's routed layout. No cell is added, removed, resized or moved, and the only masks that
change are mcon, met1 to met4 and the vias between them. The layout closes routing, DRC, LVS, antennas, frozen
and equivalence, but not timing: setup, slew and load miss on the heap log's own registers, whose connections
cross a full routing channel twice and are detoured round an SRAM. Revision 3 is therefore not signed off.

Unless a line names another run, the figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of commit 7e10ba1 (65 minutes on 8 threads, the two sign-offs on 4 threads each): release 2.0 rebuilt
and held to its digests, the patch, the assignment and the metal-only layout of revision 3 on it (the layout
named rev3t below), both levels' sign-off, the project's checks on both layouts and both levels' hand-off views.
The figures of the earlier layout (rev3c) come from the record of commit 02d1772, whose clean-checkout
``make signoff`` gave the same verdicts as its working tree.

Sign-off of revision 3, in short::

    PASS  lock, design, size, structure, placement, grid, antenna, crossings, routing, parasitics, corners
    PASS  frozen       10 of 10 items (the li1 except list of 124 nets, held by make rev3-contacts)
    PASS  equiv, drc, macros, clocks, exceptions, constrained, sdc
    PASS  bench        15 of 15 items (11 runs, heaplog among them)
    PASS  coverage     lines 98.99%, branches 99.02%
    PASS  power, rtl, ir, lvs
    PASS  gatesim      22 of 22 items
    PASS  mutants      90% of all, 100% of control
    OPEN  electrical   174 slew and 23 capacitance misses at ss, worst 6.057 ns at spare_g06_mux0/A0
    OPEN  slack        setup -8.918 ns at ss (func, 14 of 17,730 endpoints, -53.97 ns in all), -6.059 ns (shift)
    OPEN  goals        cells added, removed, resized and moved 0; nets rerouted 143; die area open
    SIGNOFF OPEN xcm_rev3 (not signed off): 27 passed; open: slack, electrical, goals

``signoff run signoff/xcm_rev3.toml --release`` on the same layout: SIGNOFF FAIL with 28 classes passing (the record among them, within 2% of the figures that the run wrote) and slack, electrical and goals failing, since the release bars admit no open item.

The patch
---------

``make rev3-patch`` synthesizes the patched copy (``build/rev3/src``) and computes the patch against release
2.0's routed netlist. The new register of revision 3, the flag of a sift step with both children upset, is spare
flip-flop ``spare_g47_dff0`` (``ECO_REGISTERS``), the spare flip-flop nearest the heap's reported error, in scan
chain 5. 16 register inputs change. The patch took four forms while the ECO script was improved:

.. list-table::
   :header-rows: 1

   * - Patch
     - Cells to add
     - Gates replaced
   * - cone copies only
     - 57 (with 17 for the constant bits [29:13], whose next state differs only from a state they never reach)
     - 42
   * - RTL keeps [29:13] on revision 2's enable
     - 47
     - 34
   * - pairs of nets rectified together, ID bit from its siblings' decode (rev3c)
     - 27
     - 4
   * - the overrun bit [30] from its two held cones, selected beside it (rev3t)
     - 29
     - 4

In the last, the select and hold inputs of ten of the log's ``a22o`` gates (20 pins) move to two new nets, the
three other bits take new gates, the 11-bit comparison takes ten XOR and two XNOR gates with 4-input and 3-input
NORs, and ``ID`` bit 0 takes an AND of two existing decode nets and an XOR. The overrun bit ``[30]`` stands about
1 mm west of the rest of the log, behind word 3 (it was a constant register in release 2.0 and was placed by the
read path): in rev3c its own output went to the log's comparison and back. ``eco_patch.py --local-output`` now
builds its next state from the new cone with its output held at 0 and at 1, each free of that output, and a
multiplexer beside the register selects between them by its output. The replaced gates ``_20164_``,
``_20169_``, ``_20171_`` (a22o) and ``_20191_`` (and2) stay in place with their outputs disconnected.

Spare assignment
----------------

``make spare-map`` decomposes the 29 cells onto the spare types and gives them 58 spare cells in 21 groups and
spare flip-flop ``spare_g47_dff0``. The order and places follow timing: the cells that reach the most changed
registers go first (the selects of the thirteen log bits before the comparison), the multiplexer of ``[30]``
stands beside it (``spare_g30_mux1``, 141 um), a decomposition's further parts go beside its first, and two new
loads far from the release 2.0 nets that they read take a spare buffer beside those nets (``spare_g07_buf1`` on
``_02941_`` and ``spare_g43_mux0`` on ``_02615_``, 63 and 64 um from their pins), so that the nets' own drivers,
sized for their own loads, do not drive the new wires. Two long connections take a spare buffer on the way
(``spare_g06_mux0`` on ``heap_error_log[31]``, 507 um from it, and delay cell ``spare_g04_dly0`` on the zero cone
of ``[30]``, where no buffer was left). The farthest load of a spare output is 895 um away.

Spares left: 12 AND-OR-invert, 13 buffers, 40 delay cells, 43 inverters, 49 multiplexers, 10 NAND2, 29 NOR2,
20 XOR2 and 101 flip-flops. 389 spare cells are left out: 363 because a pin has no place for a contact from met1
beside what is left of the tie net (the tie's met1 runs along the row over most inputs), 23 whose tie net cannot
be cut back without leaving the rest of it apart (mostly XOR2, whose tie runs over the B pin's met1), one whose
tie via stands too close to its B pin, and the two that ``eco/rev3/spares_left_out.txt`` names after earlier
routes (``spare_g50_nand0``, ``spare_g48_mux1``). No spare was left out for li1: release 2.0 has no li1 wire.

The assignment reaches 500 um rather than the 150 um that the groups were placed for, since most spares near the
register file are shut in by their own tie net. No ``apb_pclk`` spare flip-flop was needed.

Route
-----

The held-wire route (every other net written as special wiring, the changed nets routed on met1 to met4, their
wiring spliced back) needed four assignments before it first closed, and closes on the timing-driven one:

.. list-table::
   :header-rows: 1

   * - Assignment
     - Route
     - Cause and next step
   * - nearest first, no limit per group
     - 45 pins without access (DRT-0073)
     - the pad-clearance check was added to the assignment
   * - with access, reach 500 um
     - 138 violations, then 0 after releasing 36 neighbours in three rounds; 11 antenna diodes inserted by the
       router
     - ``-bridge_antennas`` (``tools/layout_hooks.tcl``): jumpers only, no cell
   * - the same, with repair buffers and at most three cells a group
     - 3 to 1 violations left at group 50 after the rounds; then a met1 spacing fault inside group 48's held tie
       net
     - the two spares left out by name; inputs checked as each decomposition frees them
   * - crowded groups counted 300 um farther, at most four cells a group (rev3c)
     - 0 violations after five rounds, 22 short neighbours released
     - closed; timing open on 62 endpoints (Timing)
   * - timing-driven (rev3t)
     - one short between two changed nets (net5398 and ``heap_error_log[31]``) with no held net within 1 um;
       the release rounds now look 3 um round a violation where 1 um finds none, and the route closes in its
       fifth route, 19 short neighbours released
     - taken

Rerouted nets, from the splice of rev3t: 145, of which 100 changed (new nets and nets that gain pins), 19
released neighbours and 26 trimmed (the tie nets of the groups used, and the nets that lost a load to the change).
Sign-off counts 143 rerouted nets against the goal of 200. No clock net is touched, and no wire on li1,
met5 or via4 is added or removed. The changed nets pass the layout tool's antenna check, no net needed a layer
change, and sign-off's ``antenna`` passes.

The picture shows release 2.0's layout with the wires of the 119 nets that revision 3's route made (orange): the
heap log's cluster east of the position table, and the crossings to its bits [31:30] west of word 3, through the
channel between word 3 and the position table and round word 3's south side.

.. image:: release_2_1_change.png

Wire spans
~~~~~~~~~~

A new wire may run at most twice the span of its pins. Three nets of rev3t do not, and they stand as
``metal:wire_span`` rows in ``signoff/pending``, which the splice check reads (any other long net still fails it):

.. list-table::
   :header-rows: 1

   * - Net
     - Routed (um)
     - Span (um)
     - Release 2.0 (um)
   * - ``u_regs.heap_error_log[31]``
     - 2,271
     - 520
     - 20
   * - ``net5398`` (the clear of the log's bits [29:13])
     - 2,524
     - 1,073
     - 1,356
   * - ``net16640`` (released, 17 pins)
     - 215
     - 102
     - 166

The cause is one channel: between word 2 and word 3, west of the position table, release 2.0's held wires use 126
of the 127 met3 tracks at x = 600 um (102 and 100 of them at x = 900 and 1,100 um), so the global router takes the
crossings between the log's bits [31:30] and the rest of the log round word 3's south side. Attempts, each
recorded with its assignment: releasing neighbours of any length (4 such nets; released long nets came back three
times as long, ``net10135``, 1,011 um before, 2,847 after); releasing only nets up to 200 um with repair buffers
(9); a global route without capacity limits, which sent the nets straight through full gcells and left 496
detailed-route violations; counting crowded groups farther (rev3c, 6); and the timing-driven assignment (rev3t, 3).

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - rev3c (record of 02d1772)
     - rev3t (this release)
   * - setup at ss, func / shift
     - +0.409 ns
     - -8.244 ns (62 endpoints) / -3.496 ns
     - -8.918 ns (14 endpoints, -53.97 ns in all) / -6.059 ns (14 endpoints)
   * - endpoints that miss setup (the layout tool's timing on its own extraction)
     - 0
     - 65: the heap log, heap reads, parity and mismatch counters, ID read data
     - 14: the heap log's changed registers alone
   * - total negative slack at ss (same)
     - 0
     - -68.2 ns
     - -54.4 ns
   * - hold at ff / tt / ss
     - +0.105 / +0.162 / +0.386 ns
     - +0.104 / +0.154 / +0.375 ns
     - +0.105 / +0.157 / +0.379 ns
   * - slew misses at ss / tt / ff
     - 0 / 0 / 0
     - 216 / 90 / 42
     - 174 / 98 / 40
   * - capacitance misses at ss
     - 0
     - 31
     - 23
   * - power at ss, workload activity; leakage
     - 104.91 mW; 0.391 mW
     - 104.95 mW; 0.391 mW
     - 104.94 mW; 0.391 mW
   * - clock skew; clock-pin slew
     - 0.507 ns; 111 ps
     - 0.518 ns; 111 ps
     - 0.508 ns; 111 ps
   * - rerouted nets
     -
     - 137 (sign-off)
     - 143 (sign-off)
   * - spares used; left
     - none; 765 cells and 102 flip-flops
     - 55 cells and 1 flip-flop; 219 usable cells and 101 flip-flops, 389 left out
     - 58 cells and 1 flip-flop; 216 usable cells and 101 flip-flops, 389 left out

rev3t confines the misses to the log: the collateral misses of rev3c (a new load on a drive-1 decode gate of the
APB slowed the parity and mismatch counters and ID read data by up to 1.8 ns, and one on the heap's sift compare
slowed the heap reads by up to 0.54 ns) are gone, since those taps now go through a spare buffer beside the gate.
The worst path runs from ``heap_error_log[31]`` through the log's select logic and back to ``[30]``: its output
drives the 2.3 mm detour to ``spare_g06_mux0`` (470 fF on a drive-1 flip-flop, 4.9 ns, then 3.1 ns), the log's
logic takes 5.3 ns and the way back to ``[30]`` through delay cell ``spare_g04_dly0`` 7.4 ns, 20.7 ns from the
clock pin against a period of 12.55 ns; the paths from the clearing write (``hold_address`` to ``[30]``, -6.06 ns)
and the thirteen other bits miss on one crossing each. Few spares along the detours can be freed, so the
connections are driven over 300 to 600 um by drive-2 spares and one delay cell.

Attempts at the timing, with the same spares: the nearest-first assignment (rev3c: worst -7.88 ns and 65
endpoints by the layout tool's timing, -8.244 ns by sign-off); the timing-driven one (rev3t: -8.73 ns, 14
endpoints, -54.4 ns in all); and a repair round after the route (``make rev3-cut-trial``: ``metal_cuts.py`` marks
the places on rev3t's routed wires over 400 um from their drivers, and the assignment puts the nearest usable
buffer at each; 62 cuts, 21 served, 41 with no usable buffer within 80 um; routed in five rounds: -8.83 ns,
-40.4 ns in all, with nine nets over twice their span). Before these, spacing the spare buffers at 300 or 400 um
of straight line was tried and left loads over the rule after eight rounds of buffers. The trial and rev3t both
leave the two crossings of the channel, which no assignment of these spares shortens: closing revision 3's timing
needs room in that channel (a base-layer change) or spares on the detours that release 2.0 did not place.

Masks, frozen and views
-----------------------

``make rev3-masks`` on rev3t: 8 layers change, mcon, met1, via, met2, via2, met3, via3 and met4. li1's shapes
differ, since a new contact (L1M1_PR) carries an li1 square, but merged they draw the same li1 mask as release
2.0's, as every square lies inside the pin that it lands on. Sign-off's ``frozen`` counts those squares as li1
changes by its definition (wires, vias and fill on the layer); ``[frozen]`` therefore lists the 124 nets that gain
or lose such a contact under ``except``, with its reason, and ``make rev3-contacts`` holds that list to the layout:
it fails if the list and the layout's changed contacts differ, or if an li1 shape is anything but a contact whose
li1 square the pins of its net cover (``make rev3-contacts-bad`` fails a layout with a patched spare moved by ten
sites). ``frozen`` passes, 10 of 10. ``make rev3-masks-bad`` fails a GDS with one inverter moved (14 layers
outside mcon to met4 differ as merged geometry).

The project's checks on rev3t's layout pass in the same run: the rule report (902 trunk nets, none below met3),
the floorplan, spare and scan check with the edit's spare pins held to their nets, the scan shift simulation
through all eight chains (1,286 shifts), the four-state reset simulation of revision 3's RTL (716 cycles), the mask
comparison and the contact check. Revision 3's hand-off views are built from rev3t's layout with its sign-off
run's parasitics (``make rev3-handoff``, each corner in a session of its own): the abstract equals release 2.0's,
as pins, outline and obstructions do not change, and the Liberty models lie within 0.009 ns of flat timing at ss
(0.004 at tt, 0.002 at ff). With timing open they describe a layout that is not signed off.

Release 2.0 against its digests
-------------------------------

In the same run, ``signoff run signoff/xcm.toml --record`` on the rebuilt release 2.0 gives SIGNOFF OPEN with 28
classes passing and the record written (not compared, as ``--record`` writes it), and only the die area open, as
release 2.0's own run did: setup +0.409 ns at ss, hold +0.105 ns at ff, no electrical miss, power 104.91 mW. Its
project checks and hand-off views pass and build as in release 2.0's record.

``signoff/release_2_0.digests`` holds the digests of release 2.0's DEF and of its 56 GDS layers, written from the
clean-checkout build of commit 125d92f. The clean-checkout builds of 02d1772 and 7e10ba1 give the same digests;
the check fails a DEF with one cell moved by a site (``make release-check-bad``).

What failed or went unchecked
-----------------------------

- Setup, slew and load on the heap log's connections, as above.
- Three rerouted nets run over twice their span (Wire spans).
- The repair round after the route was tried once and not taken; its cuts are a trial target.
- The spare assignment's access check is geometric and stricter than the router in most places, but it let
  through two spares that the router could not reach, which are left out by name.
