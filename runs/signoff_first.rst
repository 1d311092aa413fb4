First routed layout and its sign-off
====================================

This run takes the current RTL through the flow of arrangement D to a routed GDS and runs the whole sign-off on
it. The global route of arrangement D still overflows by about 50,000 tracks, whose cause is given in the record of
that arrangement, so the router now accepts the overflow and the detailed router leaves what it cannot mend as
violations. The layout is therefore not clean, and the sign-off run serves to list what else fails on it.

.. image:: routed_layout.png

Flow
----

Synthesis gives 24,324 cells. After the clock tree, the placed design holds 32,786 cells (403,015 um2) besides
7,441 taps and the eight macros. The tree of clk has 721 buffers over 8,517 sinks and a latency of 3.84 to
4.00 ns, and that of apb_pclk has 7 buffers over 87 sinks.

Antenna repair on the global routes found 367 violations and added 143 diodes, 39 repeaters and 54 load gates.
The detailed router stopped after seven rounds, because the count no longer fell::

    [WARNING DRT-9910] 59507 violations are left after 7 rounds; this layout does not close.
    Violations left: 18382 Short on met4, 17533 Short on met2, 8908 Short on met3, 4756 Metal Spacing on met3,
      3524 Short on met1, 2847 Metal Spacing on met2, 1775 Metal Spacing on met1, 1527 Metal Spacing on met4.
      522 at ( 433.27 448.90 ) - ( 454.48 464.81 ): an obstruction takes the tracks
    [WARNING DRT-9976] 2 start(s) in a row left 59507 violations or more, and the router rests.

The worst places lie at the west end of the middle row, where the crossing named in the record of arrangement D
runs. The bound of 12 iterations was not reached, and the whole detailed route took 3.5 minutes on 8 threads.
While the router rests it cures no antennas, and 591 nets were left over the ratio. A second pass of diodes on the
detailed routes was tried and added none (ANT-9407, the route is far from closing); a second router start after it
cut the count by 2,000 only, so it was left out.

Extraction in the final stage refuses the layout (RCX-0577, 5,924 faults), so the flow's last timing report falls
back to estimated wires. Sign-off extracts on its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - Violations
   * - clock tree, estimated wires
     - -0.053
     - -0.077
     - 0.100
     - 50,967
     - not routed
   * - global route
     - -1.420
     - -54.33
     - 0.171
     - 51,078
     - not routed
   * - final, estimated wires
     - -0.793
     - -12.64
     - 0.132
     - 51,078
     - 59,507
   * - sign-off, extracted
     - -1.015
     - -29.38
     - 0.023
     - 51,078
     - 14,714 DRC markers

The overflow per layer at global route was 12,727 on met1, 12,689 on met2, 13,225 on met3 and 12,437 on met4.

Sign-off
--------

The whole run, both modes at every corner, took 11 minutes on 8 cores and ended::

    SIGNOFF FAIL xcm (not signed off): 16 passed; failed: bench, coverage, mutants, gatesim, structure, routing,
    antenna, ir, drc, lvs, slack, electrical, goals

Its figures were recorded in signoff.csv. The failures fall into three classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Items failed
     - Figures
   * - layout
     - routing
     - 15 of 19
     - 17,610 router markers, 25,133 shorts in the wire trace
   * -
     - drc
     - 14 of 17
     - 14,714 markers, most on m3.2 (6,284), m2.2 (2,991), m4.2 (2,735) and m1.2 (1,966)
   * -
     - lvs
     - 3 of 11
     - 368 shorts, 2,670 and 3,116 wires touching the inner met3 of the 2 kB and 1 kB SRAMs
   * -
     - antenna
     - 1 of 1
     - 590 nets, such as apb_pwdata[18] on met4 at input25/A, ratio 642.81 against 400
   * - timing and power
     - slack
     - 1 of 42
     - setup in func at ss_100C_1v60, -1.015 ns, 75 of 17,720 endpoints, -29.38 ns in all
   * -
     - electrical
     - 12 of 19
     - 464 slew misses at ss_100C_1v60 (input319/A, 2.44 ns), 34 capacitance misses on SRAM outputs
       (u_heap.u_level9.g_512.u_macro/dout1[14], 148 fF against 27.56)
   * -
     - ir
     - 2 of 2
     - 7.72% on vccd1 and 6.65% on vssd1, against 3%, both near (2,140, 447) um, at the east end of the channel
       below the middle row
   * - function
     - bench, gatesim, coverage, mutants
     - 1, 2, 1 and 1
     - the latency test ends on its watchdog at edge 20,582 on RTL, synthesized and final netlists alike
   * -
     - structure
     - 2 of 6
     - 15 constant outputs and 304 unread inputs not listed as allowed
   * -
     - goals
     - 2 of 3
     - the bench measured no header or expiry latency

The worst setup path runs from u_heap.u_level7.port1_read_data[8] to u_heap.u_level8.port0_read_pending, between
two heap macros across the crowded middle band. Hold is met at every corner (0.023 ns at ff_n40C_1v95). Clocks,
crossings, equivalence, macros, placement, grid, power, constraints and exceptions pass.

Project checks
--------------

The floorplan check passes. The rule report fails on two of its three rules, and finds no padded cell without its
padding (2,989 checked)::

    clock trunks: 381 nets, 116 with wire below met3 beyond pin access
    FAIL clock trunk clknet_leaf_1_clk has 292.0 um on met2
    FAIL clock trunk clknet_8_2_0_clk has 262.2 um on met1
    FAIL net4916 has 6 shapes on a reserved met4 track

In all, the 116 trunk nets carry 4,256 um below met3, and 25 nets have 40 shapes on reserved met4 tracks. The route
guides already put these trunks on met1 and met2 in part, so the global router gave up the clock layers in the
crowded gcells. The reserved tracks are blocked as obstructions, and the shapes on them are among the router's
shorts. The constraints set no transition limit on clock paths, so no clock slew check of the project's own was
run.

Repair on global routes
-----------------------

A copy of the routing stage, not taken into the flow, repaired slew, capacitance, setup and hold on the global
routes before the detailed route, with incremental global routes after each placement. It was judged by sign-off's
timing, electrical and antenna checks alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - With repair on global routes
   * - WNS at global route (ns)
     - -1.420
     - -0.545
   * - Sign-off setup at ss_100C_1v60 (ns)
     - -1.015, 75 endpoints
     - -0.779, 20 endpoints
   * - Sign-off TNS (ns)
     - -29.38
     - -4.00
   * - Slew misses at ss_100C_1v60
     - 464
     - 286
   * - Capacitance misses at ss_100C_1v60
     - 34
     - 33
   * - Antenna nets
     - 590
     - 652
   * - Router violations
     - 59,507
     - 97,561
   * - Cell area (um2)
     - 403,796
     - 413,823

The new buffers crowd the same gcells, so the detailed route ends 64% worse after four rounds. The repair stays out
of the flow until the overflow is cured, since the routing is what blocks every layout check. With the repair the
worst path starts at scan_in[3] instead, and heap9's dout1 outputs still miss their capacitance limit.

Not done
--------

No ECO was run, since the routing violations would mask its effect. The stream was checked only by sign-off's drc
and lvs, which count its errors above. Density rules were not checked.
