Release 2.1
===========

Release 2.1 is revision 3 of the design (``HEAP_ERR_LOG`` holds its first error, ``ID`` 0x58434D03) made in
metal alone on release 2.0's routed layout. No cell is added, removed, resized or moved, and the only masks that
change are mcon, met1 to met4 and the vias between them. The layout closes routing, DRC, LVS, antennas and
equivalence, but not timing: the long connections that the change needs are detoured by the held-wire route and
were not repaired after it, so setup at ss and the slew and load limits fail on them. Revision 3 is therefore not
signed off.

Unless a line names another run, the figures come from the working tree at commit 5573acb: the patch and
assignment by ``make rev3-patch`` and ``make spare-map``, the layout by the metal-only targets of ``mk/metal.mk``
on release 2.0's flow folder (the run named rev3c below, whose settings are those that ``mk/rev3.mk`` now gives),
and ``signoff run signoff/xcm_rev3.toml`` on that layout (12 threads, 18 minutes). Release 2.0's figures are those
of its own record. ``make signoff`` from a clean checkout was not run for this release.

Sign-off of revision 3, in short::

    PASS  lock, design, size, grid, placement, structure, antenna, crossings, parasitics, corners, macros
    PASS  bench        15 of 15 items (11 runs, heaplog among them)
    PASS  routing, equiv, clocks, constrained, exceptions, sdc
    PASS  coverage     lines 98.99%, branches 99.02%
    PASS  power, rtl, ir, lvs, drc
    PASS  mutants      90% of all, 100% of control
    PASS  gatesim      22 of 22 items
    FAIL  electrical   216 slew and 31 capacitance misses at ss, worst 6.306 ns at spare_g06_mux0/A0
    FAIL  slack        setup -8.244 ns at ss (func), -3.496 ns (shift); hold met
    FAIL  frozen       layer/li1: 120 changes, each the li1 square of a new contact
    OPEN  goals        cells added, removed, resized and moved 0; nets rerouted 137; die area open
    SIGNOFF FAIL xcm_rev3 (not signed off): 26 passed; failed: frozen, slack, electrical, record

The record item failed because ``runs/signoff.csv`` had no row for ``xcm_rev3`` yet. A second whole run with
``--record`` on the same layout, after the open items were written into ``signoff/pending``, gives SIGNOFF OPEN
with the same 26 classes passing and frozen, slack, electrical and goals open under their rows, and writes
``xcm_rev3``'s rows of ``runs/signoff.csv``. ``signoff run signoff/xcm_rev3.toml --release`` on the same layout
gives SIGNOFF FAIL with 27 classes passing (the record among them) and frozen, slack, electrical and goals
failing, since the release bars admit no open item.

The patch
---------

``make rev3-patch`` synthesizes the patched copy (``build/rev3/src``) and computes the patch against release
2.0's routed netlist. The new register of revision 3, the flag of a sift step with both children upset, is spare
flip-flop ``spare_g47_dff0`` (``ECO_REGISTERS``), the spare flip-flop nearest the heap's reported error, in scan
chain 5. 16 register inputs change. The patch took three forms while the ECO script was improved:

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
   * - pairs of nets rectified together, ID bit from its siblings' decode
     - 27
     - 4

In the last, the select and hold inputs of ten of the log's ``a22o`` gates (20 pins) move to two new nets, the
three other bits and ``[30]`` take new gates, the 11-bit comparison takes ten XOR and two XNOR gates with three
4-input NORs, and ``ID`` bit 0 takes an AND of two existing decode nets and an XOR. The replaced gates
``_20164_``, ``_20169_``, ``_20171_`` (a22o) and ``_20191_`` (and2) stay in place with their outputs disconnected.

Spare assignment
----------------

``make spare-map`` decomposes the 27 cells onto the spare types and gives them 55 spare cells in 19 groups, with
four spare buffers (two of them multiplexers with the select tied low) on the connections longer than the flow's
900 um rule, and spare flip-flop ``spare_g47_dff0``. The farthest load of a spare output is 861 um away. Spares
left: 11 AND-OR-invert, 13 buffers, 41 delay cells, 43 inverters, 52 multiplexers, 10 NAND2, 29 NOR2, 20 XOR2 and
101 flip-flops. 389 spare cells are left out: 363 because a pin has no place for a contact from met1 beside what
is left of the tie net (the tie's met1 runs along the row over most inputs), 24 whose tie net cannot be cut back
without leaving the rest of it apart (mostly XOR2, whose tie runs over the B pin's met1), and the two that
``eco/rev3/spares_left_out.txt`` names after earlier routes (``spare_g50_nand0``, ``spare_g48_mux1``). No spare
was left out for li1: release 2.0 has no li1 wire.

The assignment reaches 500 um rather than the 150 um that the groups were placed for, since most spares near the
register file are shut in by their own tie net, and the heap log's bits [30] and [31] stand about 1 mm from its
bits [12:0] (they were constant registers in release 2.0 and were placed by the read path). No ``apb_pclk``
spare flip-flop was needed.

Route
-----

The held-wire route (every other net written as special wiring, the changed nets routed on met1 to met4, their
wiring spliced back) needed four assignments before it closed:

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
     - taken

Rerouted nets, from the splice of rev3c: 138, of which 92 changed (new nets and nets that gain pins), 22 released
neighbours and 24 trimmed (the tie nets of the groups used, and the nets that lost a load to the change).
Sign-off counts 137 rerouted nets against the goal of 200. No clock net is touched, and no wire on li1, met5 or
via4 is added or removed. The changed nets pass the layout tool's antenna check (114 nets, none failing), and
sign-off's ``antenna`` passes, so no net needed a layer change.

Wire spans
~~~~~~~~~~

A new wire may run at most twice the span of its pins. Six nets of rev3c do not, and they stand as
``metal:wire_span`` rows in ``signoff/pending``, which the splice check reads (any other long net still fails it):

.. list-table::
   :header-rows: 1

   * - Net
     - Routed (um)
     - Span (um)
     - Release 2.0 (um)
   * - ``u_regs.heap_error_log[30]``
     - 2,308
     - 512
     - 33
   * - ``net5398``
     - 2,512
     - 1,135
     - 1,356
   * - ``net17416`` (26 pins)
     - 1,086
     - 512
     - 418
   * - ``net17263`` (released)
     - 721
     - 353
     - 382
   * - ``rev3_net_9``
     - 384
     - 92
     -
   * - ``_04041_`` (released)
     - 25.5
     - 9.8
     - 8.2

The held wires fill the gcells round the register file, so the global router takes the changed nets round them.
Attempts: releasing neighbours of any length left 4 such nets, but released long nets came back three times as
long (``net10135``, 1,011 um before, 2,847 after); releasing only nets up to 200 um with repair buffers left 9; a
global route without capacity limits sent the nets straight through full gcells and left 496 detailed-route
violations; counting crowded groups farther left the 6 above.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Revision 3 (rev3c)
   * - setup at ss, func / shift
     - +0.409 ns
     - -8.244 ns (62 endpoints) / -3.496 ns (15 endpoints)
   * - hold at ff / tt / ss
     - +0.105 / +0.162 / +0.386 ns
     - +0.104 / +0.154 / +0.375 ns
   * - slew misses at ss / tt / ff
     - 0 / 0 / 0
     - 216 / 90 / 42
   * - capacitance misses at ss
     - 0
     - 31
   * - power at ss, workload activity; leakage
     - 104.91 mW; 0.391 mW
     - 104.95 mW; 0.391 mW
   * - clock skew; clock-pin slew
     - 0.507 ns; 111 ps
     - 0.518 ns; 111 ps
   * - rerouted nets
     -
     - 137 (sign-off)
   * - spares used; left
     - none; 765 cells and 102 flip-flops
     - 55 cells and 1 flip-flop; 219 usable cells and 101 flip-flops, 389 cells left out

The worst path runs from ``heap_error_log[30]``'s output through its 2.3 mm detour and the overrun logic back to
its input: the flip-flop drives 488 fF where 115 fF is its limit. The select net of the ten rewired ``a22o`` gates
and the buffered ``[31]`` net break the slew limit in the same way. The assignment inserted spare buffers on the
straight-line distance before the route, and the route then detoured those very nets; a repair round on the
routed lengths, with spare buffers and delay cells only, and a route of its buffers, was not made. That repair is
the next step for revision 3: about a dozen spare buffers near the detours, whose groups have free buffers and
multiplexers left.

Masks and views
---------------

``make rev3-masks`` on rev3c: 8 layers change, mcon, met1, via, met2, via2, met3, via3 and met4. li1's shapes
differ, since each new contact (L1M1_PR) carries an li1 square, but merged they draw the same li1 mask as release
2.0's, as every square lies inside the pin that it lands on. Sign-off's ``frozen`` counts those squares as 120
li1 changes; that item stands as a ``tool:`` row, with the mask comparison in its place. ``make rev3-masks-bad``
fails a GDS with one inverter moved (14 layers outside mcon to met4 differ as merged geometry).

The project's checks on rev3c's layout pass: the rule report (902 trunk nets, none below met3), the floorplan,
spare and scan check with the edit's spare pins held to their nets, the scan shift simulation through all eight
chains (1,286 shifts), the four-state reset simulation of revision 3's RTL and the mask comparison. Revision 3's
hand-off views were built from rev3c's layout with its sign-off run's parasitics (``make rev3-handoff``): the
abstract equals release 2.0's, as pins, outline and obstructions do not change, and the Liberty models lie within
0.009 ns of flat timing at ss (0.004 at tt, 0.002 at ff), each corner written in a session of its own. With timing open they describe a layout that is not signed off.

Release 2.0 against its digests
-------------------------------

``signoff run signoff/xcm.toml`` at commit a93498a, on the working tree's rebuild of release 2.0 and with the
shared settings moved to ``signoff/xcm.common.toml``, gives SIGNOFF OPEN with 29 classes passing (the record among
them) and only the die area open, as release 2.0's own run did.

``signoff/release_2_0.digests`` holds the digests of release 2.0's DEF and of its 56 GDS layers, written from the
clean-checkout build of commit 125d92f. A rebuild in the working tree and that build give the same digests; the
check fails a DEF with one cell moved by a site (``make release-check-bad``).

What failed or went unchecked
-----------------------------

- Setup, slew and load on revision 3's long connections, as above; no repair after the route.
- Six rerouted nets run over twice their span (Wire spans).
- Sign-off's ``frozen`` li1 item, a tool limit for a change that adds contacts; the merged-mask comparison stands
  in.
- ``make signoff`` from a clean checkout, with both levels and both sets of views, was not run for this release.
- A repair attempt that spaced the spare buffers at 300 or 400 um of straight line, to allow for the detours,
  left loads over the rule after eight rounds of buffers, and was not routed.
- The spare assignment's access check is geometric and stricter than the router in most places, but it let
  through two spares that the router could not reach, which are now left out by name.
