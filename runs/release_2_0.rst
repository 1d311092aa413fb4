Release 2.0
===========

Release 2.0 is a new layout of release 1.2's floorplan. Revision 2 of the design (the held context error log,
``ID`` 0x58434D02) is in the RTL and the testbench, spare cells stand in groups for a later change in metal alone,
and the scan chains are ordered by clock leaf behind the tree. The figures below come from the release run,
``make signoff SIGNOFF_FLAGS=--record`` at commit 125d92f from a clean checkout on 8 threads, unless a line names
another run. Release 1.2's are those of its own record and of the release 1.3 run on its layout. The run took 24
minutes and exits 0: sign-off gives SIGNOFF OPEN with 28 classes passing and only the die area open, and the rule
report, the floorplan, spare and scan check, the scan shift simulation (8 chains, 1,286 shifts), the four-state
reset simulation and the spare map pass, and the hand-off views are built from the layout with the run's
parasitics (the run record "Hand-off views", On the release 2.0 layout). The spares' shares come from
``make spare-share`` on the run's per-instance power table. ``signoff run signoff/xcm.toml --release`` on the same
layout gives SIGNOFF FAIL with 29 classes passing, the record among them, and ``goals`` failing on the die area
alone, since the release bars admit no open item.

The release run's sign-off, in short::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  antenna      1 of 1 items passed, 62 s
    PASS  slack        42 of 42 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  lvs          11 of 11 items passed, 451 s
    PASS  rtl          7 of 7 items passed, 484 s
    PASS  bench        14 of 14 items passed, 535 s
    PASS  coverage     3 of 3 items passed, 558 s
    PASS  drc          3 of 3 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 905 s
    PASS  gatesim      20 of 20 items passed, 1249 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 3.4769e+06 (at most 3e+06) [open: ...]
    SIGNOFF OPEN xcm (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - hold-repair cells (tree stage and ECO rounds)
     - 643
     - 168
   * - hold chains that end on scan inputs alone
     - 473
     - 3
   * - scan links that join two registers of one leaf
     - placement order (3,755 of 8,526 in a scratch run on revision 2's netlist)
     - 7,962 of 8,628
   * - chain lengths (``clk`` chains; ``apb_pclk`` chain)
     - 1,214 each; 87
     - 1,221 or 1,222 each, spare flip-flops among them; 87
   * - spare cells and ties
     - none
     - 765 spare cells in 51 groups and 51 ties
   * - placed cells (sign-off); the design's own, spares apart
     - 36,487
     - 36,106; 35,290
   * - cell area (sign-off); the design's own
     - 444,859 um2
     - 442,381 um2; 433,891 um2 (spares 8,489 um2)
   * - total power at ss, workload activity; the spares' share
     - 104.59 mW
     - 104.91 mW; spares 0.31 mW in their own cells, so the design 104.59 mW
   * - leakage; the spares' share
     - 0.395 mW
     - 0.391 mW; spares 0.005 mW, so the design 0.387 mW
   * - setup at ss (sign-off)
     - +0.126 ns
     - +0.409 ns
   * - hold at ff / tt / ss (sign-off)
     - +0.062 / +0.135 / +0.378 ns
     - +0.105 / +0.162 / +0.386 ns
   * - global-route overflow at placement, behind the tree, at the route stage (tracks)
     - 5, 2, 4
     - 0, 0, 0
   * - clock latency at ss, skew
     - 4.02 ns, 0.50 ns
     - 3.84 ns, 0.507 ns
   * - static IR drop, worse rail
     - 0.154%
     - 0.154%

Outline
-------

The outline is sized from the cell area that entered release 1.2's placement (338,318 um2) and no longer from the
current netlist. Revision 2's netlist enters with 335,967 um2, and its first floorplan, sized from that, came out
2.3 um narrower and 2.7 um lower than release 1.2's; the band budget then failed by two nets at the stretch's
worst cut (589 nets on 838 tracks, against 588 on 845). With the cell area held, the die is release 1.2's
(2,358.42 by 1,474.24 um), the pins and macros stand where they stood, and the budget fits as before. The
floorplan check fails if the cells entering placement take more than the outline was sized for.

Scan order and hold
-------------------

The tree stage orders the chains by clock leaf (``flow/scan_order.tcl``). On this layout the 8,535 ``clk``
registers stand on 647 leaves and the 85 ``apb_pclk`` registers on 6, and 7,962 of the 8,628 links join two
registers of one leaf. The same placement order as release 1.2's, on revision 2's netlist without spares, had
3,755 of 8,526 (a scratch run of the flow on revision 2's RTL with the outline held, before the spare and order
stages, read by the floorplan check). The tree stage's hold
repair inserted 168 buffers (560 in that scratch run, 643 in release 1.2), and only 3 of them sit on links that
end on a scan input (``make hold-cells``). The ordering also removed 17 buffers that placement had put on the old
links. The floorplan check in CI reads the order behind the tree, and the scan shift simulation runs through the
eight chains on the routed netlist.

Spare cells
-----------

The plan sizes the spares at about 1% of the placed cells, every register within about 150 um of a group, and
the groups near the register file able to hold revision 2's placed patch. Three attempts were made.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Groups
     - Spare cells, share
     - Farthest register
     - Revision 2's patch (``make spare-map``)
   * - 1: twelve cells a group, placed after the first global placement
     - 44
     - 528, 1.5%
     - 227.6 um (627 registers over 150 um)
     - not run
   * - 2: the same after the timing-driven placement, with a second cover of the registers that the groups as
       placed leave out
     - 45
     - 540, 1.5%
     - 151.8 um
     - fails: 8 groups within 150 um hold 80 cells of the 105 needed (short of NOR2 10, MUX2 8, NAND2 5, buffers 2)
   * - 3: fifteen cells a group (two NAND2, NOR2 and MUX2), and groups added beside revision 2's changed registers
       until twelve stand within 140 um
     - 51
     - 765, 2.2%
     - 150.5 um
     - passes: 65 patch cells on 102 spare cells of 13 groups

The first attempt placed the groups before the timing-driven placement, which then moved the registers: 627 ended
over 150 um from a group. The second placed them after it and covered again the registers that the groups' own
placement had left beyond 140 um, but revision 2's changed registers (``CTX_ERR_LOG`` and two bits of the bridge's
read data) had eight groups within 150 um, whose 80 logic cells cannot hold the 105 that the patch maps onto. The
third is the release. Release 2.0 takes 51 groups, 765 spare cells and 51 ties, 2.2% of the other placed cells,
against the plan's "about 1%"; the reach of 150 um over the sparse bands and capture registers beside the macros
takes 41 groups alone, and the patch five more. This stays a miss of the plan's sizing, with its cause.

The mapping on the release layout (``reports/spare_map.txt``):

.. code-block:: text

   spare type                       needed available  left
   sky130_fd_sc_hd__inv_2               10        26    16
   sky130_fd_sc_hd__buf_2               26        26     0
   sky130_fd_sc_hd__dlygate4sd3_1        3        13    10
   sky130_fd_sc_hd__nand2_2             13        26    13
   sky130_fd_sc_hd__nor2_2              20        26     6
   sky130_fd_sc_hd__a21oi_2              6        13     7
   sky130_fd_sc_hd__xor2_2               8        13     5
   sky130_fd_sc_hd__mux2_2              16        26    10
   sky130_fd_sc_hd__sdfrtp_1             0        26    26
   logic cells                         102       169    67
   
   SPARE MAP PASS: 65 patch cells on 102 spare cells of 13 groups

The mapping checks each decomposition on its truth table and searches for the assignment that lacks fewest
cells. It ignores drive strength and timing (a ``buf_12`` of the patch maps onto a ``buf_2``), and does not count
the eleven cells that revision 2 removed as free.

Antennas
--------

The first whole sign-off of this layout (the same flow, at commit 21d3aa3) failed ``antenna`` on one net: the
net into the position macro's ``addr1[1]`` broke met4's side-area limit (ratio 783 against 400). The layout tool's
own check passed it, since it credits the driving inverter's diffusion (2,865 allowed); the driver reached the pin
only through a 27 um met4 jumper, which sign-off does not credit. A diode beside the pin, connected below met4,
left sign-off's reading at 708 on a copy of the layout. The final stage now routes that net again on met1 to
met3, with its pin access on met4, and sign-off's ``antenna``, ``routing`` and ``drc`` passed on that copy before
the release run.

Registers with a constant data input
------------------------------------

Synthesis keeps every register as written, because sign-off's RTL comparison pairs registers by name and can't
follow one that synthesis drops or joins. A register whose next state is a constant therefore stays in the
layout. ``make constant-registers`` lists every flip-flop of the synthesized netlist whose next state with scan
enable at 0 is a constant, its own output or its reset value for good, and compares the list with
``tests/cases/constant_registers.txt``, which gives the reason for each. A register missing from that list, or
listed but no longer constant, fails the check. Spare registers are not checked. Release 2.0's synthesized and
routed netlists give the same 50 registers.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Register
     - Constant
     - Reason
   * - ``u_pipe.w_word[120:111]`` (10)
     - 0
     - Bits 56 to 47 of context codeword 1 are always 0 (Interface, Stored words), and the write stage registers
       them with the rest of the codeword. Kept only by the register-keeping policy.
   * - ``u_regs.ctx_error_log[29:11]`` (19)
     - 0
     - Unused bits of ``CTX_ERR_LOG``, loaded with 0 when an error is logged and cleared by reset and by a clearing
       write. Kept only by the register-keeping policy.
   * - ``u_regs.heap_error_log[30:13]`` (18)
     - 0
     - Unused bits of ``HEAP_ERR_LOG``, loaded and cleared in the same way. Kept only by the register-keeping
       policy.
   * - ``u_reset_core.first_stage``, ``u_reset_apb.first_stage``, ``u_reset_core_apb.first_stage``
     - 1
     - First stage of a reset synchronizer. D is tied high and the asynchronous reset clears the register, so it
       is not constant, and synthesis keeps it without the policy.

A synthesis of the same RTL with the register-keeping policy off kept the three synchronizer stages and none of
the other 47 registers. Release 1.3's synthesized netlist has one more, ``u_regs.ctx_error_log[30]``, whose data
input selected its own output or 0, so it held its reset value; against the list above that netlist fails the
check (exit 1). The 47 registers kept only by the policy could be removed in the RTL without a change at the ports
or in the stored words. The RTL and its testbench are held fixed for this release, so they stay, listed.

The check reasons one cell at a time, from tie cells, constant nets and the reset state. A register that stays
constant only because its inputs never reach some combination is not found.

Sign-off configuration
----------------------

Revision 2's synthesis reads a different set of the header fields that no check uses: 24 input bits of
``hdr_rx1_data``, ``hdr_tx0_data`` and ``hdr_tx1_data`` (F_CTL and TYPE fields) are now unread and 7 others are
read. The ``unread_input`` list of the configuration follows the netlist; sign-off's ``rtl`` and ``equiv`` prove
the function.

Not done or weak
----------------

- The spares take 2.2% of the placed cells against the plan's about 1% (above).
- The covers of the spare placement and the spare map use the registers' places at the placement stage and on the
  routed layout; one register lies 150.5 um from its nearest group on the routed layout.
- Reviews S1 and S4 are for the metal-only change after this release, which has not been made.
- Two clock figures are not held to the picosecond: the skew that sign-off reports is 0.507 ns against release
  1.2's 0.500, and the register clock pins' slew 110.7 ps against 107.2 (the limit is 150). The tree is built
  and balanced as in release 1.2 on a new placement, with 102 more sinks (the spare flip-flops) and 535 delay cells
  where there were 512; the clock's insertion delay fell from 4.02 to 3.84 ns and the port registers' spread from
  0.40 to 0.33 ns. The plan keeps release 1.2's tree design, and a tighter balance would add delay cells and
  power, so no attempt was made in this release.
- The spares' power counts their own cells only, 0.31 mW, which leaves the design 104.594 mW against release
  1.2's 104.592. Their 102 flip-flops also load the clock leaves, whose power sign-off gives to the clock buffers
  (10.51 mW of clock power against 10.1 in release 1.2): 102 clock pins of 2.3 fF at 1.6 V and 79.7 MHz take
  about 0.05 mW, and with that share the design's own power is about 104.55 mW.
- The spares' tie nets (``spare_gNN_lo``) are routed on li1, met1 and met2, and 17 of the 51 on met3 as well.
  That each spare input's branch can be cut on met1 alone, as the metal-only change wants, was not checked, nor
  that every spare pin has an access point on met1.
- The fix of the antenna net names the macro pin; a later layout may bring another such net, which only sign-off
  finds.
