Hand-off views
==============

This run builds the hand-off views from the fourth sign-off run's layout, whose ``7_final.def`` has the SHA-256
2e57ecca... and which the flow at commit c9a7da1 rebuilds, with that run's parasitics::

    make handoff HANDOFF_PARASITICS=build/signoff/parasitics4 THREADS=4

It took 42 s on four threads with the GDS already streamed, which adds about 5 s when it is not. The layout is not
the final one, so every figure here belongs to this layout, and the run is repeated on the final routed database.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - View
     - Written from
     - Checked by
   * - ``xcm.gds``
     - the routed DEF, merged with the kit's layouts by KLayout, pins copied to datatype 20
     - ``check_abstract.py``
   * - ``xcm.lef``
     - the router's abstract, obstructions laid anew by ``abstract_obstructions.py``
     - ``check_abstract.py`` against the GDS and the DEF
   * - ``xcm_<corner>.lib``, three corners
     - the routed database with the SPEF, one corner a session
     - ``compare_views.py`` against flat timing
   * - ``xcm.v``, ``xcm_physical.v``
     - the routed database, without and with fill and tap cells
     - not checked
   * - ``xcm_<corner>.spef``
     - the fourth sign-off run's extraction
     - sign-off
   * - ``xcm_func.sdc``, ``xcm_shift.sdc``
     - the constraints of each mode, read on the routed trees and written out
     - read back on the routed database
   * - ``xcm_pins.txt``, ``xcm_clocks.txt``, ``xcm_rule_report.txt``
     - the routed database
     - reports, not checks

Timing models
-------------

The models written before this run had ideal clocks. The sign-off command's constraint procedure propagates the clocks and finds the
mean arrival only once it is told that the tree is built, and the view session never told it, so every arc left
out the insertion delay of about 5 ns at the slow corner. The view session now sets that flag and propagates every
clock. Each model is then timed on the same ports as the flat routed netlist with the SPEF, with zero port delays:
seven inputs and seven outputs, among them the input and the output with the least setup slack on the flat design.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - clock tree path of ``clk`` in the ss_100C_1v60 model (ns)
     - 0.000
     - 4.76 early, 5.27 late
   * - ``clk`` to ``res_valid`` in the ss_100C_1v60 model, first table entry (ns)
     - 2.01
     - 7.27
   * - largest slack difference, model less flat, at ss_100C_1v60 (ns)
     - 5.530
     - 0.009
   * - the same at tt_025C_1v80 and ff_n40C_1v95 (ns)
     - not run
     - 0.005 and 0.002

The models' delay arcs carry no derate, while their setup and hold arcs hold the block's. With the derates of the
constraints left off the model, every output came out 0.10 to 0.53 ns optimistic at the slow corner, in setup and
in hold alike, and every input matched. The comparison therefore times the model under the same derates as the
flat design, as the chip will. Lines of the comparison at the slow corner::

    port               dir setup flat    model     diff  hold flat    model     diff  notes
    hdr_rx0_valid      in     11.4878  11.4878   +0.000    -4.5829  -4.5829   +0.000
    evt_ready          in     11.0429  11.0429   +0.000    -4.2003  -4.2003   +0.000  worst input sram
    res_valid          out     4.3963   4.3910   -0.005     6.9446   6.9445   -0.000
    res_data[20]       out     0.8763   0.8671   -0.009     6.6124   6.6104   -0.002  worst output

The worst input's setup path ends at an address pin of the level 9 SRAM, so its figure rests on the macro's typical
view and is an estimate. The port list differs by corner only in its worst output (``res_data[35]`` at the typical
and fast corners).

Abstract
--------

The abstract written before this run left every reserved met4 track open from the south edge to the north edge,
across the SRAMs, whose own met4 lies there, and obstructed no li1. Against the GDS, 38,975 pieces of met4 and all of
li1 lay outside its obstructions, and it marked neither the tracks nor the keep-out. The tracks are now open only
where the floorplan kept the router off them, 1,964 pieces of 584 tracks, and metal of the block found in an open
area would close it again (none was found). The check passes on the new abstract::

    size: 2146.360 by 1340.960 um
    pins: 1111 in the abstract, 1111 in the DEF, 1111 in the GDS
    layers: obstructions on li1, met1, met2, met3, met4
    reserved tracks: 1964 pieces, 0 closed by metal of the block
    check_abstract: pass

On a copy with ``hdr_rx0_valid`` moved 0.68 um north, ``make check-abstract-bad`` sees it fail with four failures,
two against the DEF and two against the GDS.

Constraints
-----------

The constraints of both modes are written out with the reference pins that the sign-off procedure chose on the routed trees, so
that they read without it. Read back alone on the routed database with the slow corner's SPEF, the ``func`` file
gives a worst setup slack of -1.110 ns and a worst hold slack of +0.099 ns at ss_100C_1v60, against sign-off's
-1.104 ns.

Rule report
-----------

The rule report on this layout, which is not the final one, fails as it did in the fourth run::

    clock trunks: 495 nets, 183 with wire below met3 beyond pin access
    padding: 2960 padded cells
    reserved tracks: 90133 met4 shapes
    FAIL clock trunk _00513_ has 2.4 um on met1
    FAIL clock trunk _00516_ has 6.9 um on met2
    FAIL net9921 has 1 shapes on a reserved met4 track
    FAIL u_pipe.op_timer\[15\] has 1 shapes on a reserved met4 track

It lists 292 failures: 259 lines for 183 clock trunk nets and 33 nets on reserved tracks, with no padding missing.
The wires on reserved tracks lie within 1.5 um of a macro, where the floorplan does not keep the tracks free and the
abstract keeps them closed.

Not checked
-----------

The SRAMs' timing at the slow and fast corners, for which the kit has no view, the density rules, a chip-level
route with the abstract, a model of the ``shift`` mode and the netlists were not checked. The GDS also carries the
DEF's routing blockages on datatype 10 of met1 to met4 and the placement blockages on layer 14, which are no mask
layers.

On the final layout
-------------------

The views were built again from the seventh sign-off run's layout, in the clean checkout of commit 4a21a73, with
that run's parasitics::

    make handoff HANDOFF_PARASITICS=build/signoff/final/parasitics THREADS=4

It took 43 s. The abstract check passes, and ``check-abstract-bad`` fails the copy with ``hdr_rx0_valid`` moved
one track with 4 failures, as it must. The reserved tracks are open in 2,017 pieces, none closed by metal of the
block. The models differ from flat timing of the routed netlist by at most 0.007 ns at ss_100C_1v60 on the fourteen
ports compared (worst input ``res_ready``, worst output ``res_data[18]``), and paths through the SRAMs remain
estimates, since their Liberty is typical only. Clock latency at the port registers of ``clk``, mean and spread:
4.958 and 0.260 ns at ss, 2.789 and 0.153 ns at tt, 1.842 and 0.091 ns at ff. The rule report on this layout::

    clock trunks: 486 nets, 35 with wire below met3 beyond pin access
    padding: 2951 padded cells
    reserved tracks: 67615 met4 shapes

so the reserved-track and padding rules hold, and 35 clock trunk nets keep wire on met1 or met2 beyond pin access,
pushed there by the antenna and detour rounds that follow the trunks' own route.

On the release 1.1 layout
-------------------------

The views were built again from the second release 1.1 run's layout, in the clean checkout of commit f28ef8f, with
that run's parasitics::

    make handoff HANDOFF_PARASITICS=build/signoff/release12/parasitics THREADS=4

It took 45 s. The abstract check passes (2,358.420 by 1,474.240 um, 1,111 pins in the abstract, the DEF and the
GDS, 2,017 open pieces of the reserved tracks, none closed by metal of the block), and ``make check-abstract-bad``
fails the copy with ``hdr_rx0_valid`` moved one track with 4 failures, as it must. The models differ from flat
timing of the routed netlist by at most 0.008 ns at ss_100C_1v60, 0.004 ns at tt_025C_1v80 and 0.002 ns at
ff_n40C_1v95 on the fourteen ports compared (worst input ``hdr_tx1_valid``, ``evt_ready`` at ff through an SRAM;
worst output ``res_data[62]``). Clock latency at the port registers of ``clk``, mean and spread: 3.864 and
0.457 ns at ss, 2.196 and 0.279 ns at tt, 1.429 and 0.160 ns at ff (4.958, 2.789 and 1.842 ns in release 1.0).
The rule report on this layout passes::

    clock trunks: 898 nets, 0 with wire below met3 beyond pin access
    padding: 2952 padded cells
    reserved tracks: 44727 met4 shapes

On the release 1.2 layout
-------------------------

The views were built from the release 1.2 run's layout, in the clean checkout of commit f208e37, with that run's
parasitics, each corner's timing view in a layout tool session of its own (``tools/README.rst``)::

    make handoff HANDOFF_PARASITICS=build/signoff/release13/parasitics THREADS=4

The abstract check passes (2,358.420 by 1,474.240 um, 1,111 pins in the abstract, the DEF and the GDS, 2,017 open
pieces of the reserved tracks, none closed by metal of the block), and ``make check-abstract-bad`` fails the copy
with ``hdr_rx0_valid`` moved one track with 4 failures, as it must. The models differ from flat timing of the
routed netlist by at most 0.008 ns at ss_100C_1v60, 0.005 ns at tt_025C_1v80 and 0.002 ns at ff_n40C_1v95 on the
fourteen ports compared (worst input ``evt_ready``, through an SRAM at tt and ff; worst output ``res_data[62]``).
Clock latency at the port registers of ``clk``, mean and spread: 3.862 and 0.402 ns at ss, 2.199 and 0.246 ns at
tt, 1.430 and 0.144 ns at ff. The rule report on this layout passes::

    clock trunks: 898 nets, 0 with wire below met3 beyond pin access
    padding: 2952 padded cells
    reserved tracks: 43601 met4 shapes

On revision 2's layout
----------------------

``make rev2-handoff`` (part of ``make handoff``) builds revision 2's views into ``build/handoff/rev2`` by the same
steps. They were built from revision 2's layout at commit 22d6fe5, with parasitics extracted by sign-off's
``parasitics`` class on it. That layout has the cells and wires of the release 1.3 run's; it lacks only the supply
connections of the ECO's cells and fill that commit 0505940 added, which the physical netlist and the abstract's
supply pins would show, and the views were not built again since::

    make rev2-handoff REV2_SIGNOFF_OUT=<that run's folder> THREADS=4

The abstract check passes (1,111 pins in the abstract, the DEF and the GDS; 2,017 open pieces of the reserved
tracks, none closed by metal of the block), so the pins, the obstructions and the reserved tracks are release
1.2's. The models differ from flat timing of the routed netlist by at most 0.008 ns at ss_100C_1v60, 0.005 ns at
tt_025C_1v80 and 0.002 ns at ff_n40C_1v95 (worst input ``evt_ready``, worst output ``res_data[62]``). Clock
latency at the port registers of ``clk``, mean and spread: 3.871 and 0.408 ns at ss, 2.205 and 0.251 ns at tt,
1.433 and 0.147 ns at ff, within 9 ps of release 1.2's. The rule report on this layout passes with 0 failures.

On the release 2.0 layout
-------------------------

``make signoff`` now builds the views as its last step, from the layout that it has just signed and with the
parasitics that the same run extracted, so the views and the sign-off verdict belong to one layout. The release
run (commit 125d92f from a clean checkout, ``make signoff SIGNOFF_FLAGS=--record``, 8 threads) built them after
SIGNOFF OPEN, and ``make check-abstract-bad`` was run on them afterwards in the same checkout.

The abstract check passes (2,358.420 by 1,474.240 um, 1,111 pins in the abstract, the DEF and the GDS, 2,017 open
pieces of the reserved tracks, none closed by metal of the block), and the copy with ``hdr_rx0_valid`` moved one
track fails with 4 failures. The models differ from flat timing of the routed netlist by at most 0.009 ns at
ss_100C_1v60, 0.004 ns at tt_025C_1v80 and 0.002 ns at ff_n40C_1v95 on the fourteen ports compared (worst input
``evt_ready``, through an SRAM; worst outputs ``res_data[55]``, ``res_data[19]`` and ``res_data[43]``). Clock
latency at the 2,269 port registers of ``clk``, mean and spread: 3.665 and 0.331 ns at ss, 2.072 and 0.259 ns at
tt, 1.359 and 0.178 ns at ff; at all 8,549 registers of ``clk``, the spare flip-flops among them, 3.606 and
0.506 ns at ss. The ``apb_pclk`` registers see 0.870 ns at ss (1.212 in release 1.2) on six
leaves. The rule report on this layout passes::

    clock trunks: 902 nets, 0 with wire below met3 beyond pin access
    padding: 3008 padded cells
    reserved tracks: 41736 met4 shapes
