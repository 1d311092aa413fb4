Closure for release 1.1
=======================

Release 1.0 left setup at ss, the slew limits, the clock trunks of the rule report and 9 tracks of global-route
overflow open. This record gives, for each of them, the cause read from the reports of release 1.0's whole run,
the attempts, each judged at placement or behind the tree and then on the routed layout, and the figures before and
after. Trials ran in scratch copies of the flow on the same synthesized netlist and floorplan; the runs named
``flow1`` to ``flow4`` are whole flows of the tree at the commits given, and the release run is the whole sign-off
run that the README names.

Setup at ss
-----------

Release 1.0 missed setup by 0.434 ns on 16 endpoints. The worst path ran from ``u_heap.read_pair[5]`` through the
read multiplexer of the heap's register levels to ``u_heap.odd_read[8]``, 12 ns of data path::

    5.4056 ^ u_heap.read_pair[5]$_DFFE_PP0P_/CLK    (1,627, 1,170 um)
    8.6664 v _24672_/X (and2b_4)                     (2,121, 1,096 um)
   11.9867 v _25084_/X (a22o_1)                      (2,297, 177 um)
   14.7779 v _25098_/X (or4_1)                       (2,236, 245 um)
   15.2284 v rebuffer13719/Y (inv_12), 456 fF
   17.3947 v _25117_/X (or4_1), 2.166 ns             (1,790, 1,053 um)
   -0.4335   slack (VIOLATED)

The select left the heap's region and the merged data came back, because a third of the register levels (840 of
3,810 registers, 28 of the 64 odd-bank registers of bit 8) stood in the corner east of heap9, 900 um from the read
registers. The launch register was also clocked 0.43 ns after the capture register, and the tree's 13 stages left
0.31 ns of derate after reconvergence.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Judged at
     - Worst setup (ns)
     - Read registers (ns)
     - Heap to its macros (ns)
     - Overflow (tracks)
   * - release 1.0 placement
     - placement
     - -1.022
     - +0.278
     - -0.931
     - 2,022
   * - 1: register levels, clock gates and read multiplexer in a fence between position and the keep-out
       (commit 4b44155)
     - placement
     - -2.007
     - +1.875
     - -2.007
     - 4,995
   * - 2: a tie cell beside each load, test_mode and scan_en repaired, no repair buffer weaker than buf_4
     - placement
     - -0.896
     - +0.896
     - -0.896
     - 10
   * - 3: the built tree, balanced, with slew repair ahead of the tree's setup repair (release run)
     - behind the tree, then routed
     - +0.018 behind the tree; routed -0.069 on 3 scan inputs
     - met
     - +0.287
     - 5 at placement, 2 at the route stage

The fence gained 1.6 ns on the read registers but pushed the sift logic out of the north-east region, so the heap's
paths into its macros lost 1.1 ns and the global route overflowed by twice as much; it was taken out. The second
attempt left the register levels where the timing-driven placement puts them and removed what had crowded the
routes: a single tie cell that drove 25 register inputs over 2.7 mm, and test_mode's net, which no repair had seen.
The third attempt is the tree below. Figures on the routed layout are those of the release run, whose 22 worst
endpoints at ss fall in three groups::

    -0.069 .. +0.057  scan_in[0..6] -> SCD of their chains' first registers   (6 endpoints)
    +0.099 .. +0.369  evt_ready -> read enables, child sources, level macros' addresses (10)
    +0.287 .. +0.402  u_heap.odd_from / even_from -> heap8 and heap9 addresses (6)

The read multiplexer no longer shows among them. A fifth of the register levels (787 of 3,810 registers) still
stand in the corner east of heap9, but the read registers meet setup with more than 0.4 ns: the route is shorter
(5 tracks of overflow at placement against 2,022) and the tree's six stages leave less derate than thirteen. The scan inputs' first registers stand beside the ports
(``u_apb.core_read_data[13]`` at 1,665 um, 16 um, next to the scan pins), but each input passes the hold repair's
1 ns delay cell, and with 10 ns of the 12.55 ns period outside the block the three worst miss by up to 0.069 ns.
The event ready input and the heap's sources feed the sift step's address and enable logic, which crosses from the
north-east region to heap9 in the south row.

Slew
----

Release 1.0 broke the slew limit on 101 pins at ss (44 nets), 21 at tt and 11 at ff:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets, pins
     - Routed length (um), over the pins' span
     - Drivers
     - What the repair saw
     - Fix
   * - long nets of the setup repair
     - 39, 78
     - 1,212 to 2,910, 1.3 to 3.2 times
     - inv_6 to inv_16, buf_6 to buf_12, clkbuf_8
     - the last slew repair ran before the tree's setup repair, which made these nets; estimated at their span, they
       met the limit
     - slew repair with 10% margin and a longest unbuffered wire of 900 um ahead of the setup repair, plain slew
       repair after it
   * - weak drivers
     - 3, 9
     - 235 to 572, 1.7 to 2.1 times
     - buf_2, clkbuf_1, inv_2
     - met the limit on the estimate
     - no repair buffer weaker than buf_4, and the margin
   * - ``test_mode``
     - 1, 4
     - 1,221 for a span of 40 um
     - the port
     - nothing: held by case analysis
     - test_mode freed with scan_en during every slew repair
   * - tie net
     - 1, 10
     - 2,675
     - conb_1 with 25 loads
     - nothing: a constant
     - one tie cell beside each load

The longest unbuffered wire follows from the weakest buffer that the repairs place: buf_4 drives 0.233 pF to the
1 ns limit at ss, and nine tenths of that, less its pin loads, is 900 um at the extracted 0.221 fF/um. A trial
with buf_2 as the weakest buffer and 450 um put 9,390 buffers into placement and left -7.0 ns of setup.

Clock tree
----------

The tool-built tree of release 1.0 passed up to 13 stages of clkbuf_4 to clkbuf_16, several of them repeaters that
drove a few fF. The built tree has six stages for every register (Floorplan document, Clock tree). Trials behind the tree,
at ss on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ns)
     - Setup (ns)
     - Hold buffers
   * - tool-built (release 1.0)
     - 4.42 to 4.58 (tool's count)
     - -0.073
     - 583
   * - four regions, gates moved to their leaves, balanced toward the median
     - 3.00 to 4.38
     - -0.748
     - 603
   * - two regions sharing a spine each
     - 3.25 to 4.55
     - -1.616
     - 715
   * - four regions, balanced toward the 90th percentile, slew repair after the setup repair
     - 3.51 to 4.08
     - -1.501
     - 957
   * - the same with slew repair ahead of the setup repair
     - 3.62 to 4.28
     - +0.284
     - 870
   * - gates in place with mids of their own, compact regions, gates copied into a second region
     - 3.48 to 3.89
     - +0.412
     - 1,230
   * - the same, hold margin 0.25 ns, balanced within 0.15 ns of the 95th percentile, scan chain ends at the ports
       (release run)
     - 3.42 to 4.03
     - +0.018
     - 6,182

Balancing toward the median left late leaves late (T1 of the review); the region with a shared spine drove 0.71 ns
of slew from its spine. The slew repair with the longest-wire rule, run after the setup repair, put 0.9 ns buffers
on the heap's critical nets. Moved clock gates left their scan enable net 2.1 mm long (2.8 ns of slew) and their
gated clock 1.4 mm long, because a gate's 30 registers are spread over the bank, so the gates now stay in place and
drive mids of their own, and a gate whose registers fall in two regions gets a copy in the second (27 gates).

On the routed layout sign-off reads these arrivals at the register clock pins at ss:

.. list-table::
   :header-rows: 1

   * - Region
     - Release 1.0 (tool-built tree)
     - Release 1.1 (built tree)
   * - west
     - 5.075 to 5.274 ns
     - 4.071 to 4.302 ns
   * - north-east
     - 5.090 to 5.483 ns
     - 3.787 to 4.193 ns
   * - south-east
     - 5.080 to 5.555 ns
     - 3.965 to 4.362 ns
   * - bands
     - 5.111 to 5.344 ns
     - 3.660 to 4.583 ns
   * - all registers
     - 5.075 to 5.555 ns (mean 5.201)
     - 3.660 to 4.583 ns (mean 4.102)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - stages from the pin to a register
     - up to 13
     - 6 (5 and a clock gate)
   * - clock buffers and gates
     - 1,109 buffers, 135 gates
     - 845 buffers, 504 delay cells, 160 gates (25 copies)
   * - clock net wire (routed, both clocks)
     - 214.8 mm on 1,246 nets
     - 200.7 mm on 1,511 nets
   * - clock power at ss (sign-off's figure)
     - 9.90 mW in the tree's cells
     - 10.16 mW
   * - port registers around their mean at ss
     - 0.26 ns
     - 0.42 ns
   * - clock-pin slew at tt
     - 122 ps
     - 299 ps on 2 registers (open), the rest within 150 ps
   * - worst register-to-register setup at ss
     - -0.434 ns (0.311 ns of reconvergence credit)
     - +0.287 ns (heap sift step to heap8's address)

The insertion delay fell by 1.1 ns, not by the 2 ns that six stages of 0.4 ns promised, because 504 delay cells
bring the early leaves toward the late ones. The spread grew from 0.48 to 0.92 ns: the tree is balanced on
placement parasitics, which read 3.42 to 4.03 ns, and routing moved the bands, whose few registers hang from
leaves with far sinks, most. The reconvergence credit of the 1.1 paths was not extracted.

Clock trunks
------------

The rule report counts the clock nets that drive a cell of the tree and keep wire on met1 or met2 farther than
2 um from every cell that they connect.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Trunks below met3
   * - release 1.0: trunks routed again after the first detailed route, antenna and detour rounds after them
     - 35 of 486
   * - 1: the trunk pass before the detour and antenna rounds, once more for the trunks that those pushed down
       (run ``t1``, gates moved to their leaves)
     - 26 of 764
   * - 2: trunks routed again until they stay (three passes)
     - stopped: 41 of 44, then 40 of 41 came back below met3, and the whole route churned (run ``flow2``)
   * - 3: compact clock regions and clock gates copied into a second region, one trunk pass (release run)
     - 31 of 888

The trunks that stay below met3 are the gated mids and trunks along the 80 um channel east of heap8: met3 runs
across that channel and its met4 is thinned out by the reserved tracks and the stripes, so a clock net that runs
along it takes met2. The trunk pass with met3 as the lowest layer cannot be confined to the trunks: it makes the
router treat every lower-layer wire of the design as a fault, so a pass costs minutes and reroutes signal nets,
which then break antenna rules (308 faults when the pass ran last).

Global-route overflow
---------------------

The route stage's global route overflowed by 9 tracks in release 1.0 (2,022 at placement). With the tie cells
beside their loads and the static nets repaired, placement overflows by 5 tracks, the tree by none and the route
stage by 2 (release run). The detailed route clears them with no violation.

ECO
---

The ECO stage (``flow/eco.tcl``) runs up to two rounds. A round repairs slew and load on the failing nets only,
locks every other cell, places new and resized cells in free sites beside their nets, routes only the nets whose
pins changed or moved (with the detour and antenna rounds), and is judged on the kit's extraction: it is kept only
if it leaves no short or antenna fault and setup, hold, slew and load are no worse, one of them better. Hold
margin is taken behind the tree, not here.

.. list-table::
   :header-rows: 1

   * - Run
     - Round
     - Cells new or resized
     - Setup, flow's extraction (ns)
     - Slew misses, flow's extraction
     - Kept
   * - ``flow3``
     - sizing, slew and setup buffering
     - 137
     - -0.136 to -1.143
     - 119 to 91
     - no
   * - ``t1``
     - slew and load only
     - 65
     - -0.032 to -1.305
     - 32 to 18
     - no
   * - ``t1``
     - slew and load, stale antenna diodes taken off first, detours routed again
     - 65
     - -0.032 to -0.023
     - 32 to 10
     - yes
   * - release run
     - the same
     - 56
     - -0.059 to -0.054
     - 14 to 0
     - yes; a second round found nothing to change

The round that lost 1.3 ns had split a long net whose antenna diodes stayed on the driver's side, so the
driver's wire still ran to all of them (0.53 pF). With the diodes taken off before the repair, the round gains. A
later trial of the same round on another layout (port buffers kept from the setup repair, no hold margin at the
input ports) lost 0.5 ns and was not kept, so the stage's outcome depends on the layout that it starts from.

Mutants
-------

Release 1.0's whole run left six mutants alive. Three control mutants now fail new cases of the testbench: E11
(``meet``) holds an overdue root behind a result that the host does not take and checks that the timebase stops,
S1 (``heap``) deletes level-6 entries whose holes turn down into level 7, and R2 (``reset``) resets the core in the
middle of the initialization sweep. The three registers without reset that survive in every draw (the heap's credit
return, the pipeline's correction flags and the request synchronizer's second register) are loaded with 0 on the
reset's own clock edges, and the specification says why no port sequence tells them apart. The release run catches
90% of all mutants and 100% of the control mutants (85% before).

First release run
-----------------

The first release run is ``make signoff`` at commit b89d0a2 from a clean checkout, on the layout that commit 884722d's flow
builds: SIGNOFF OPEN, 24 classes passed, open slack, clocks, electrical and goals, each under its pending row.
The target then fails at the project's rule report (31 of 888 trunks); the floorplan check, the scan shift
simulation (8 chains, 1,278 shifts) and the four-state reset simulation pass. The release bars, ``signoff run signoff/xcm.toml --release`` on the same layout, give
SIGNOFF FAIL: 25 classes pass, the record among them, and slack, clocks, electrical and goals fail,
because the release bars admit no open item. Excerpts, trimmed to the lines that matter.

Worst setup path (``timing/func/ss_100C_1v60/setup.rpt``)::

    Startpoint: scan_in[1] (input port clocked by clk)
    Endpoint: u_apb.core_read_data[13]$_DFFE_PP_
                              10.0000   14.3077 ^ input external delay
         1   65.4904  0.5039   0.3829   14.6906 ^ scan_in[1] (in)
         1    4.6263  0.0961   1.0397   15.7304 ^ input708/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
                      0.0961   0.0002   15.7305 ^ u_apb.core_read_data[13]$_DFFE_PP_/SCD
         5   38.2520  0.0941   0.3803   16.3614 ^ clkbuf_clk_leaf_22/X (sky130_fd_sc_hd__clkbuf_16)
                      0.0942   0.0019   16.3632 ^ u_apb.core_read_data[13]$_DFFE_PP_/CLK
                              -0.3800   15.9832   clock uncertainty
                              -0.3214   15.6618   library setup time
                                        -0.0687   slack (VIOLATED)

Head of the slew list at ss, limits of 1 ns (``max_slew.rpt``; the SRAM pins' own 0.04 ns limits are replaced by the
constraints' and listed there too)::

    _29498_/A                               1.000000    1.017693   -0.017693 (VIOLATED)
    _19538_/A2                              1.000000    1.003400   -0.003400 (VIOLATED)

The tree's summary from the flow (``5_cts_tree.rpt`` and the tree stage's log, placement parasitics)::

    clk bands: 116 pins, insertion 3.417 to 4.027 ns, mean 3.704
    clk north-east: 4404 pins, insertion 3.591 to 3.935 ns, mean 3.754
    clk south-east: 966 pins, insertion 3.604 to 3.952 ns, mean 3.698
    clk west: 3028 pins, insertion 3.599 to 3.842 ns, mean 3.789
    clock gates copied into a second region: 25
    clock leaves delayed toward 3.822 ns: 504

Second release run
------------------

The first release run left the rule report failing on 31 clock trunks, clock slew at tt on two registers, setup on
three scan inputs and two slew misses. The causes below were read from its reports and from trial layouts of scratch
copies of the flow at commit 7428ae0 (runs ``t2`` to ``t12``), each judged on its routed layout with sign-off's slack,
electrical and clocks checks (``signoff run --only``) and the rule report.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunks below met3 (rule report)
     - Clock slew at tt
     - Slew misses at ss (sign-off)
     - Setup at ss (sign-off)
     - Kept
   * - first release run
     - (commit 884722d's flow)
     - 31 of 888
     - 299 ps on 2 registers
     - 2
     - -0.069 ns on 3 scan inputs
     -
   * - ``t4``
     - the trunks' layer range in both routers, no second trunk pass (first release run's tree)
     - 24 of 888
     - not run
     - not run
     - not run
     - yes
   * - ``t3``
     - leaf span of 250 um, the nets into delay cells counted as trunks
     - 0 of 898
     - met
     - 345 (SCE pins); the ECO round lost setup and was refused
     - +0.009 ns
     - yes
   * - ``t6``
     - slew margin in the tree stage's later slew repairs
     - not run
     - not run
     - 346
     - -0.005 ns on 2 scan inputs
     - yes, no effect on the SCE pins
   * - ``t7``
     - ECO rounds kept where setup and hold stay met
     - not run
     - not run
     - 3
     - -0.010 ns on 3 scan inputs
     - yes
   * - ``t8``
     - scan_en's own paths left out of the hold repair
     - not run
     - met
     - 3 (layout identical to ``t7``)
     - -0.010 ns
     - no, it changed nothing
   * - ``t9``
     - the static nets estimated with their wire before each repair, placement included
     - not run
     - not run
     - 57, and ``apb_pwdata[0]`` without its port buffer; the ECO round lost setup and was refused
     - -0.045 ns on 1 scan input
     - no
   * - ``t11``
     - ECO rounds with 5% slew margin, counting slew with the static inputs free
     - 0 of 898
     - met (tree as ``t8``)
     - 2
     - -0.013 ns on 3 scan inputs
     - yes: the release
   * - ``t12``
     - ECO rounds judged on OpenROAD's extraction, as sign-off extracts
     - not run
     - not run
     - not run; the first round lost 0.69 ns of setup and was refused, leaving 346 misses in the flow's count
     - not run
     - no

Clock trunks. The global route already kept the trunks on met3 and met4, but the detailed router reached the short
trunks, and the nets from the gated mids into their delay cells, on met1 and met2 inside their pins' gcells, whatever
the guides said. The trunks now get met3-met4 as their own layer range in both routers (``keep_net_layers`` of
``tools/layout_hooks.tcl``), outside the ways into their pins. The second trunk pass, with met3 as the lowest
layer of the whole design, made the router read every lower-layer wire as a fault (190,782 violations on its way)
and is gone. The flow's own count of trunks was missing the nets into delay cells (``clkdlybuf4s50`` has no
underscore after ``clkdlybuf``), which ``t4`` showed as the 24 that were left; its pattern now takes them. This
is a fourth attempt at the class, made with a command of the layout tool that the first three did not use. The
flow's count still reads 1 after routing: the ``apb_pclk`` net at its port, whose pin box the count leaves out and
the rule report takes in.

Clock slew at tt. The two registers hung on ``clknet_clk_leaf_15``, which drove one register at (752, 511) and one
at (792, 957) through 1,200 um of wire: the bisection by load kept two registers of a sparse region together,
since their load was small. Leaves are now also cut while they span more than 250 um of half perimeter.

Slew. The 345 pins of ``t3`` were SCE pins of scan enable branches, such as 32 pins over 700 um behind one
``clkbuf_4``. The repairs of the tree stage free the static inputs but keep the placement estimate, which leaves
out the wire of a net that case analysis holds constant: that branch reads 0.42 ns without its wire and 1.37 ns
with it. Estimating those nets again inside every repair (``t9``) is the direct fix, but it changed the placement
and its routed layout came out worse, so the release leaves the repair to the ECO rounds, which now count the
static nets as sign-off does and repair with a margin. The two misses left are one net of the setup repair from
``rebuffer7407`` (``inv_8``) to ``max_length16111`` and ``antload55``, 630 um apart, which the rounds read at
0.873 ns: the layout tool's extraction keeps no coupling and reads 0.361 pF on it where sign-off's reads 0.422.
Judging the rounds on OpenROAD's extraction (``t12``) closes that gap, but its first round lost 0.69 ns of setup on
a rerouted net and was refused.

Setup. Every register path meets setup. The three misses are scan inputs into SCD pins of ``sdfrtp_2``, whose setup
time at ss is 0.82 ns, behind the hold repair's delay cell (0.47 ns), with the capture register clocked 0.50 ns
before the register that the budget counts from. This class had its three attempts in the first release run, and no
fourth was made.

The layout tool's routed-tree repair, ``repair_clock_tree -max_slew 0.15 -max_skew 0.4``, was also tried on the
first release run's routed layout and changed no cell of the built tree.

The second release run is ``make signoff`` at commit f28ef8f from a clean checkout, on the layout that commit
69cfb3a's flow builds (the same DEF as ``t11``), in 23 minutes on 8 threads: SIGNOFF OPEN, 25 classes passed, open
slack, electrical and goals, each under its pending row. The target exits 0: the rule report passes (0 of 898
trunks), and so do the floorplan check, the scan shift simulation (8 chains, 1,278 shifts) and the four-state reset
simulation. The release bars, ``signoff run signoff/xcm.toml --release`` on the same layout (21 minutes), give SIGNOFF FAIL:
26 classes pass, the record among them, and slack, electrical and goals fail, because the release bars admit no
open item. Excerpts, trimmed to the lines that matter.

Worst setup path (``timing/func/ss_100C_1v60/setup.rpt``)::

    Startpoint: scan_in[6] (input port clocked by clk)
    Endpoint: u_regs.class_ticks[73]$_DFFE_PP0P_
                        0.0812    0.0006    4.1979 ^ u_heap.u_registers.g_node[99].entry[0]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 10.0000   14.1979 v input external delay
         1   18.4787    0.1043    0.0976   14.2955 v scan_in[6] (in)
         1   16.2081    0.0686    0.2970   14.5925 v rebuffer4766/X (sky130_fd_sc_hd__buf_4)
         1    2.3894    0.0699    0.4732   15.0657 v hold25260/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
                        0.0699    0.0001   15.0658 v u_regs.class_ticks[73]$_DFFE_PP0P_/SCD (sky130_fd_sc_hd__sdfrtp_2)
                        0.0888    0.0011   16.2496 ^ u_regs.class_ticks[73]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_2)
                                 -0.3800   15.8696   clock uncertainty
                                 -0.8171   15.0525   library setup time
                                           -0.0133   slack (VIOLATED)

The worst register path, from the slack list of the same run: ``u_heap.read_pair[5]`` to ``u_heap.odd_read[8]``,
+0.645 ns, the path that missed by 0.434 ns in release 1.0.

Head of the slew list at ss (``max_slew.rpt``, the SRAM pins' own limits left out)::

    max_length16111/A                       1.000000    1.023396   -0.023396 (VIOLATED)
    antload55/A                             1.000000    1.023394   -0.023394 (VIOLATED)

The tree's summary from the flow (``5_cts_tree.rpt`` and the tree stage's log, placement parasitics)::

    clk bands: 116 pins, insertion 3.583 to 3.820 ns, mean 3.695
    clk north-east: 4404 pins, insertion 3.566 to 3.931 ns, mean 3.731
    clk south-east: 966 pins, insertion 3.602 to 3.934 ns, mean 3.682
    clk west: 3028 pins, insertion 3.593 to 3.861 ns, mean 3.784
    clock gates copied into a second region: 25
    clock leaves delayed toward 3.804 ns: 512
    slew misses behind the tree, static inputs free: 237

Sign-off reads the clock at ss at 4.00 ns mean latency with 0.49 ns of skew (4.10 and 0.92 ns in the first release
run), the port registers within 0.24 ns of their mean, and 110 ps of clock-pin slew. The ECO stage kept two rounds:
344 slew misses on the routed layout (the flow's count, static inputs free), 5 after the first round, none after the
second, with setup at +0.052, +0.046 and +0.047 ns on the flow's extraction. CI (``.ci/run``) passed on a fresh
clone of commit f28ef8f with an empty HOME in 6.8 minutes on 6 threads.

Not run or not closed
---------------------

- Setup at ss misses by 0.013 ns on three scan inputs and the slew limit by 0.023 ns on one net; both stay under
  their pending rows with their attempts.
- The tree is balanced on placement parasitics and not again after routing; the routed skew is 0.49 ns.
- The repairs ahead of routing do not see the wire of the scan enable's branches (237 slew misses behind the tree
  with the static inputs free); the ECO rounds repair them on the routed layout. The direct fix (``t9``) gave a
  worse layout and is not in the flow.
- The ECO rounds read the layout tool's extraction, which keeps no coupling and reads up to 17% less capacitance
  than sign-off's on long nets; rounds judged on OpenROAD's extraction (``t12``) were refused at their first round.
- A trial that kept the port buffers out of the setup repair and gave the input ports no hold margin met the scan
  inputs' budgets behind the tree but routed worse (setup -0.561 ns, 286 slew misses), and is not in the flow.
- The hold margin of 0.25 ns put 6,187 buffers into the tree stage, so 41,990 cells are placed against 35,900 in
  release 1.0.
- The reconvergence credit of the worst paths was not extracted for release 1.1.
