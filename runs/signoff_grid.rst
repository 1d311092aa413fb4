Second and third sign-off runs: heap read enables, power grid and macro obstructions
===================================================================================

The first whole run (``signoff_first.rst``) failed, among other things, on setup at the slow corner, on the static
drop of both supplies and on LVS at the SRAMs' edges. Three changes followed, and the whole sign-off was run again
after the first (second run) and after all three (third run). Both runs went through ``make signoff`` from
synthesis on 8 threads; each sign-off took about 10 minutes.

Setup into the SRAM read enables
--------------------------------

The worst path of the first run went from a heap SRAM's captured read data through the child compare into the
next level's read enable::

    setup/func/ss_100C_1v60  -1.0154 ns, u_heap.u_level7.port1_read_data[8]$_DFFE_PP_/Q to
      u_heap.u_level8.port0_read_pending$_DFF_P_/D; 75 of 17720 endpoints miss

A sift step now enables the macros of its next read from its state and level alone, before the compare settles,
and a read that the step does not take is dropped. The path left the report, and the worst moved to the pop
decision into the level 9 enable (-1.278 ns) in the second run and to the heap's read source through the compare
into the position write register (-1.242 ns) in the third. Both hold a compare and its consequences in one cycle
across the heap region, and remain open.

Static drop
-----------

The first run dropped 7.7% on vccd1, rising from 28 mV at the west end to 124 mV at the east end of the channel
between the south and middle rows. The grid's log gave the cause::

    [WARNING PDN-0110] No via inserted between met4 and met5 at (8.3400, 103.9400) - (9.1400, 106.9400) on vccd1
    (43 such warnings)

The met4 stripe offset was counted from the die while the grid counts from the core, so every stripe met a
reserved met4 track, got no via to met5 and was dropped; two stripes crossed that channel. With the core margin
taken out of the offset, 74 stripes cross it and eight warnings remain at the north row's ring edges, where the
overlap is 20 nm. The second run was laid out before the change reached the grid and dropped 9.7%.

Macro obstructions
------------------

LVS found 2,670 and 3,116 wires touching the SRAMs' inner met3: the kit's obstructions on met3 and met4 leave gaps
over metal that the macros' layout holds, and the router used them. The flow's copies of the SRAM LEFs now close
met3 and met4 over each macro, 2 um inside its edge, where no signal pin reaches. The global-route overflow rose
from 51,078 to 55,239 tracks, and the detailed router, which rests on the congested layout, still lays wires over
the macros and counts them as shorts, so LVS reports 7,310 such faults. They go with the routing.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Drop vccd1
     - Router markers
     - Cell area (um2)
   * - first
     - FAIL, 13 checks
     - -1.015
     - 0.023
     - 7.72%
     - 17,610
     - 403,796
   * - second, read enables
     - FAIL, 15 checks
     - -1.278
     - -0.007 (tt)
     - 9.71%
     - 17,774
     - 407,720
   * - third, grid and obstructions
     - FAIL, 13 checks
     - -1.242
     - 0.017
     - 0.15%
     - 18,136
     - 408,448

Router markers are the count of sign-off's own checker; the detailed router itself left 59,507 violations in the
first run and 91,959 in the third. In the third run the ir, clocks and port-skew items pass, and 41 of 42 slack items. The structure check found
57 names under ``[[allow]]`` that synthesis does read; the list now holds exactly the 305 bits that the netlist
leaves unread. The latency bench run failed in all three runs, so coverage, mutants and the two latency goals were
not judged; see the pending list. Density rules and antenna repair after detailed routing were not run.
