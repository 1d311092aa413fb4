Revision 2 on release 1.2's layout
==================================

Revision 2 holds the first uncorrectable context error in ``CTX_ERR_LOG`` (Interface document, Context error log)
and reads ``ID`` 0x58434D02. It is made as a functional change on release 1.2's routed layout, which make rebuilds
from the frozen RTL and scripts with the same DEF. The figures below are those of the release 1.3 run (the README
names it) unless a trial is named.

The patch
---------

The patched RTL is synthesized with release 1.2's script (``make rev2-synth``). Synthesis of the whole design
gives other gate and net names and a differently shaped netlist, so ``scripts/eco_patch.py`` works on function:
both netlists are simulated from the same values of registers, macro outputs and inputs (scan and test inputs at
0), 54,000 patterns in blocks of shared and of mixed bias, and blocks that set on purpose every net of the changed
registers' modules that no pattern changed (a clearing write is a request, a write and one of 4,096 addresses).
A register whose data input differs is a changed sink. Then, in this order:

* a net of the old cones whose loads reach changed sinks only takes a new function, where one function rights a
  group of sinks; the function is a net of release 1.2 or a copied cone of the new netlist that agrees with it
  wherever the group depends on it;
* a sink whose change equals a net, or a two-input gate of two nets of its old cone, reads its old net through an
  XOR with it;
* any other sink reads a copy of its cone from the new netlist, down to nets that release 1.2 already carries.

Gates left without loads are removed. The simulation only chooses; sign-off's ``equiv`` and ``rtl`` prove the
result. The trials, each judged with ``signoff run signoff/xcm_rev2.toml --only frozen,equiv,rtl,slack,electrical,routing``:

* a: without the rare-net blocks the patch passed the simulation, but ``equiv`` and ``rtl`` found the log's bits
  0 to 8 wrong after a clearing write, which no pattern had made (setup +0.159 ns, hold +0.061 ns, 1,099 nets
  rerouted);
* b: with them both passed. The patched bench then failed ``+test=ecc`` on that RTL: the RTL patch's log entry
  was 33 bits wide, so ``[31]`` was never set, and the RTL patch was mended;
* c: on the mended RTL the XOR that changes ``ID``'s read value sat between its inputs, and the read-data path
  (``hold_address`` to ``core_read_data[1]``, under the bridge's 12.55 ns bound) missed setup by 0.249 ns;
* d: a new cell that feeds a register is placed beside it, and a second repair pass works on the routed nets:
  every class passes. This is the release 1.3 layout.

A trial that copied the whole cones of bits 0 to 8 in place of trial a's choice (68 cells) routed no better: the
detailed router left 12 violations at the east edge of the position macro.

.. list-table::
   :header-rows: 1

   * - Changed sinks
     - How
   * - ``ctx_error_log[31:0]`` (the 20 constant bits [29:11] among them, whose hold term changes too)
     - two nets of the old enable logic take new functions (6 and 14 sinks); bits 0 to 9 and 30 read copied cones
   * - ``core_read_data[0]``, ``[1]`` (the ``ID`` value)
     - XOR of the old net with a request to address 0

.. list-table::
   :header-rows: 1

   * - Patch (``make rev2-patch``, ``build/rev2/flow/patch.txt``)
     - Count
   * - changed sinks (``ctx_error_log[31]`` keeps its function)
     - 33
   * - nets given new functions
     - 2, at 6 pins, righting 20 sinks
   * - cells added: copied cones (bits 0 to 9 and 30) and XOR differences (``ID``)
     - 36: 33 and 3
   * - cells removed: the old next-state gates of bits 0 to 9 and 30
     - 11
   * - pins reconnected: the 6 loads and 12 register data pins
     - 18
   * - nets routed again: pins changed, and low wires over a new cell
     - 120: 85 and 35

The plan's new register for ``[30]`` is release 1.2's ``u_regs.ctx_error_log[30]``, which synthesis kept with its
input at 0 and which stands in scan chain 3. The patch changes its data input, so the chains, their order and the
clock tree are as in release 1.2.

Placement
---------

No cell of release 1.2 moves. A new cell starts at the mean place of the drivers of its inputs and of the release
1.2 cells that it feeds, in order from the inputs, and then takes the nearest run of fill cells that is as wide as
the cell, with a site of fill on both sides for the padding rule (its own or a neighbour's). Runs in the gcells
that overflowed in release 1.2's global route, with 20 um round them, are left alone. Fill cells that give way
are not cells of the design; the frozen check counts only the logic.

Routing
-------

The nets whose pins changed, and the nets whose li1 or met1 wires cross a new cell (which would leave its pins no
way in), lose their wires and are routed again by an incremental global route and the detailed router. The
goal of at most 200 rerouted nets was tried three ways:

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Outcome
   * - whole layout
     - the detailed router with every net free to move
     - with new cells at the mean of their neighbours, 21 violations left at the east edge of the position macro,
       where release 1.2's global route overflowed; with the placement above, clean, 1,146 nets rerouted
   * - held wires
     - the changed nets alone, every other net made special wiring of its own shapes, global route in that
       session
     - the global route counts the held shapes as blockages and sent the changed nets round: one input net ran
       5.3 mm, and the flow read setup at -10.4 ns; 3 violations left, cleared by the whole-layout router
   * - held wires, patch guides
     - as above, with the patch session's guides
     - 3,144 violations: the guides do not fit the held wiring

The incremental global route of the patch left 86 tracks over the adjusted capacity on 81 gcell edges (all with
free tracks), and that of the repairs 13 on 13; the detailed router closed both with 0 violations. The goal of no
added overflow is therefore not held.

The goal of 200 rerouted nets stays open (signoff/pending). The detailed router rips up and routes again the wires round each change
to close it, and most of the rerouted nets are such neighbours, above all at the crowded edge of the position
macro.

Repairs
-------

Slew and load are repaired with 15% of the limit in hand and hold where an end misses 0.07 ns, the measured
excess of the flow's extraction over sign-off's on release 1.2 (0.064 ns, ``make margins``). Release 1.2's cells
keep their sizes; the repairs buffer them and size the patch's cells. A second pass repairs setup on the routed
nets with a 0.2 ns margin, since sign-off read the read-data path (``hold_address`` to ``core_read_data``, under
the bridge's 12.55 ns bound) 0.15 ns worse than the flow. With that margin in the first pass, the router could not
close three violations over the position macro.

.. list-table::
   :header-rows: 1

   * - Flow's extraction, ss
     - Setup (ns)
     - Hold (ns)
     - Slew misses
     - Capacitance misses
   * - patched and routed
     - -2.219
     - 0.075
     - 80
     - 14
   * - first pass (29 buffers in 23 nets, 8 cells sized; 30 cells placed, 2 sized in place)
     - +0.170
     - 0.075
     - 0
     - 0
   * - second pass (setup below 0.2 ns on one end; nothing it could gain)
     - +0.170
     - 0.075
     - 0
     - 0

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, release 1.3 run)
     - Release 1.2
     - Revision 2
   * - placed cells
     - 36,487
     - 36,548
   * - cell area
     - 444,859 um2
     - 445,270 um2
   * - total power at ss, workload activity
     - 104.59 mW
     - 104.65 mW
   * - leakage
     - 0.395 mW
     - 0.396 mW
   * - setup at ss, both modes
     - +0.126 ns
     - +0.171 ns
   * - hold at ff / tt / ss
     - +0.062 / +0.135 / +0.378 ns
     - +0.062 / +0.135 / +0.378 ns
   * - slew, capacitance and fanout misses
     - none
     - none
   * - clock latency at ss, skew, port skew, clock-pin slew
     - 4.015 ns, 0.500 ns, 0.218 ns, 107 ps
     - 4.020 ns, 0.500 ns, 0.217 ns, 107 ps
   * - static drop, worse rail
     - 0.154%
     - 0.154%
   * - wire length
     - not recorded
     - 3,147,860 um
   * - bench: headers a cycle, header and expiry latency
     - 1.0013, 7, 2
     - 1.0013, 7, 2
   * - mutants, control mutants
     - 90%, 100%
     - 90%, 100%

The frozen check's lines on the release 1.3 run::

    PASS  frozen       9 of 9 items passed
    cells_added 65, cells_removed 11, cells_resized 0, cells_moved 0, nets_rerouted 1146

The release 1.3 run (``make signoff SIGNOFF_FLAGS=--record`` at commit fffd08e from a clean checkout) gives
SIGNOFF OPEN for ``xcm_rev2``: 28 classes pass, and ``goals`` is open on the die area and the rerouted nets. The
rule report, the floorplan check, the scan shift simulation through all eight chains (1,278 shifts,
``ctx_error_log[30]`` in chain 3) and the four-state reset simulation pass on revision 2's layout, and
``signoff run signoff/xcm_rev2.toml --release`` fails on those two goals alone, with the record among its 29
passes. An earlier whole run at commit a9348e6 failed ``grid``: 200 supply pins of the cells and fill that the ECO
placed were on no net, since no global connection reached them; commit 0505940 connects them after each placement,
and the cells and wires are the same.

Failed or not checked
---------------------

* ``nets_rerouted`` misses its goal (above).
* The patch's choice of nets rests on simulation, which missed the clearing write until the rare-net blocks were
  added; only the equivalence checks prove the patch, and a patch that they refuse must be mended by hand or by
  more patterns.
* The plan's "new register on the same clock leaf as the log" is release 1.2's register for ``[30]``, on its own
  leaf; the log's bits lie on 15 leaves.
