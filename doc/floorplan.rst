Floorplan
=========

The ``xcm`` block is laid out flat on sky130hd with eight SRAM macros in three rows. The header queues, the arbiter,
the context pipeline and the register file sit in a west region between the south and north rows, beside the
context macros that they read, and the timer heap sits in a north-east region beside and under the keep-out,
surrounded by the heap's own macros. The arrangement was chosen with a band budget that counts, before placement,
the nets that must cross each band and channel against the tracks that it offers. This document gives the outline,
the budget, the arrangement, the pins, the power grid and the clock tree as the flow builds them
(``flow/settings.tcl``, ``flow/arrangements.tcl``, ``flow/floorplan.tcl``, ``flow/pdn.tcl``, ``flow/place.tcl``,
``flow/cts.tcl`` and ``flow/route.tcl``). The figures are those of the flow at the commit that the README names.

Outline
-------

Utilization is the standard-cell area over the core less the macros and the keep-out, taken on the cells that enter
placement: the synthesized netlist with its flip-flops swapped for scan flip-flops of the same drive, before any
buffer or repair. At 45% the core is the macros, the keep-out and those cells:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - six 512x32 macros of 683.10 by 416.54 um, two 256x32 macros of 479.78 by 397.50 um
     - 2,088,656
   * - keep-out, 400 by 300 um
     - 120,000
   * - cells entering placement (revision 3: 24,735 synthesized cells with 8,609 scan flip-flops, 341,553 um2),
       over 0.45
     - 759,007
   * - core at 45%
     - 2,967,663

The die is 1.6 times as wide as tall and adds a margin of 12 sites (5.52 um) east and west and two rows (5.44 um)
north and south. At 45% it would be 2,193.28 by 1,370.88 um, about the 3.0 mm2 of the goal. No arrangement fits the
band budget on that outline (see the run record of the arrangements), so the core is grown with the aspect ratio,
the keep-out and the pin sides kept. On release 1.2's cells (338,318 um2) arrangement F first fitted at a growth of
1.16 in steps of 0.01. The die is 2,358.42 by 1,474.24 um (3,476,877 um2) and the core 2,347.38 by 1,463.36 um. The
cells entering placement take 27.8% of the free core, and sign-off's reading, which counts the macros and taps, is
about 74%. The floorplan check (``make check-floorplan``) prints both readings and derives the expected outline the
same way.

The outline is sized from the largest cell area that has entered placement (``outline_cell_area`` in the
settings), so that a smaller netlist keeps the pins and macros where they stand. Revision 2's netlist entered with
335,967 um2, under release 1.2's, and kept its outline. Revision 3 with the heap's rebuild enters with 341,553 um2,
on which release 1.2's die is a growth of 1.1572 (``outline_growth``), and the band budget still fits there, with
its worst cut at 69%. Sized again in steps of 0.01, the outline misses the budget at 1.15 (twelve cuts over 70%) and
at 1.16 (a channel of 27 um at 136%), and at 1.17 it fits, but its layout kept 3 tracks of global-route overflow, an
ECO round that could not close its route and setup -0.088 ns in the flow's timing (run record "Release 3.0"). Release
3.0 therefore keeps release 1.2's die, macros and pins. The check fails if the cells entering placement take more
than the outline was sized for.

Band budget
-----------

Every macro here uses both of its ports, so its north and south edges both carry heavy pin groups (port 1's read
data, and port 0's write data and, for the heap macros, its read data), and both need a band. Two rows of
2,347 um cannot hold the 5,058 um of macros, and east of x = 1,953 um the keep-out leaves room for two rows only, so
a third row is needed, and where all three overlap (the stretch) every net between the west and north-east regions
crosses the bands between them.

``scripts/band_budget.py`` runs after the floorplan and before placement (``make budget``). It places each logic
group of ``flow/arrangements.tcl`` in its region, gives the unnamed cells to the regions by a minimum cut of the
netlist, and for every vertical and horizontal cut 10 um apart counts the nets that must cross it. A net from a
macro edge takes the band that the edge faces, or the channel at the macro's nearer end where the cut runs through
the macro itself, and a port beside such a macro starts in the channel between the macro and the core's edge; the
other nets fill the cut's free spans to one level of use. Tracks are counted on met1 and
met3 across vertical cuts and on met2 and met4 across horizontal ones, less rails and pin access over rows, the
reserved met4 tracks and the stripes. The budget fails if any span is used above 70%, or if a region's rows cannot
hold its logic at 60% density. It prints the stretch's worst cut first.

On the chosen outline the stretch runs from x = 532 to 1,405 um, and its worst cut carries 588 nets on 845
tracks (70%): the heap operations and results between the two regions, the commands, and the data of context1,
context3 and position, whose pins lie in the stretch.

Arrangement
-----------

.. list-table::
   :header-rows: 1

   * - Row
     - Macro
     - Orientation
     - Lower left (um)
     - Faces
   * - south
     - context0
     - R0
     - 32.20, 25.86
     - read port up to the west region
   * - south
     - context1
     - R0
     - 760.84, 25.86
     - read port up to the south band
   * - south
     - heap9
     - MX
     - 1,471.08, 25.86
     - port 0 up to the south band, port 1 down to its capture rows
   * - middle
     - context3
     - MX
     - 529.00, 536.46
     - west edge on the west region
   * - middle
     - heap7
     - MX
     - 1,242.00, 534.80
     - port 0 up to the heap region
   * - middle
     - heap8
     - MX
     - 1,790.32, 534.80
     - port 0 up under the keep-out
   * - north
     - context2
     - MX
     - 32.20, 1,040.16
     - read port down to the west region
   * - north
     - position
     - MX
     - 731.40, 1,040.16
     - read port down to the north band, east edge on the heap region

The south and north rows lie along the core's edges, and the middle row is centred between them and stands against
80 um from the east edge, so that the west end of the middle band (about 520 by 590 um) holds the header queues
and the pipeline. The heap macros turn their port 0 to the heap region or to the band that leads to it. The channel
between heap7 and heap8 is 66 um wide, because the port 1 edges of both turn away from the heap region and their
wires come round through it, the channel between context1 and heap9 is 24 um, and the channel east of heap8
is 80 um. Each macro's top edge lies
0.8 um above a line of the 6.9 um gcell grid, and its x place is shifted, within one period of the reserved
tracks, to leave the fewest connected met4 pins on or beside a reserved track.

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Logic
   * - west
     - x 5 to 526, y 445 to 1,037
     - header queues, arbiter, context pipeline, register file and APB bridge
   * - north-east
     - x 1,418 to 2,353, y 956 to 1,469, and the band under the keep-out
     - heap register levels, sift engine, operation queue, timebase, result and command queues

No region is fenced: the placer places each cell by its wires. Bands between stacked macros up to 130 um high
carry soft blockages, so that they keep their tracks for the wires that cross the stretch, and only the capture
registers of the SRAM read data, which are moved to the macro pins, stand in them. A band either holds no rows or
at least six tapped rows: every channel beside a macro narrower than 90 um, the outer channels included, holds no
rows, and a row piece that the tap insertion leaves without a tap or shorter than 14 um is removed with its taps.
The one exception is the band under heap9: heap9 reads through both ports, so one of them faces the core's south
edge, and that band keeps its six tapped rows for the capture registers of that port. position reads through
port 1 only and turns it to the north band.

Pins
----

The header streams take the west edge between the south row's top and the north row's bottom, from y 1,030.2 down
to 452.4 um. From north to south they are the valid and ready of ``hdr_rx0``, ``hdr_tx0``, ``hdr_rx1`` and
``hdr_tx1``, then the data from bit 191 down to bit 0, the four streams' bits of one weight side by side in that
order, on met3 and met1 in turn. The link layer's bus must arrive in this order. The host, result and event links
take the east edge on met3 beside the north-east region, from y 942.3 to 1,158.8 um, between the middle row's top
and the keep-out, from south to north ``cmd_valid``, ``cmd_ready``, ``cmd_data[0]`` to ``[127]``, then the result
and event links in the same pattern. Their queues stand in that region, so the pins need no channel. The south edge carries ``clk``,
``rst_n`` and the APB ports in the gap after context0, and ``test_mode``, ``scan_en``, ``scan_in`` and
``scan_out`` in the gap after context1, on met2.

Power grid and reserved tracks
------------------------------

The supplies are ``vccd1`` and ``vssd1``. Every row has met1 rails of 0.48 um. Met4 stripes 1.6 um wide repeat every
58.88 um, halfway between two reserved met4 tracks, and met5 straps 3.0 um wide every 100 um stand for the chip's
straps and are the block's supply pins. The SRAMs' met4 rings join the met5 straps through a macro grid. No supply
shape on met1 to met4 enters the keep-out.

One met4 track in four, every 3.68 um from x = 0.46 um, is kept for chip routing, and each is a routing obstruction
from the floorplan on, up to the macros and the keep-out. A macro closes met3 within 0.3 um of its edge, so a met4
pin that lies within spacing of a reserved track can only be reached by a short met4 stub; there, and only there,
the obstruction stops 1.2 um short of the macro edge (229 places). The rule report allows block metal within
1.5 um of a macro edge on a reserved track and nowhere else.

Clock tree
----------

``clk`` and ``apb_pclk`` enter on the south edge in the gap between context0 and context1. The flow builds both
trees itself after placement (``flow/cts.tcl``), level by level from the floorplan, because the tree-building tool
gave ``clk`` thirteen stages and 5.4 ns of insertion delay at ss, many of them repeaters that drove a few fF, and
each stage adds on-chip variation to every path that it does not share.

Every register of ``clk`` sees six stages of ``clkbuf_16``, or five and a clock gate:

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Level
     - Cell
     - Placement and load
   * - root
     - ``clkbuf_16``
     - At the ``clk`` pin. It drives one wire to the middle of the trunks, where the spine buffers stand.
   * - spine
     - ``clkbuf_16``
     - One for each trunk, all at the mean place of the trunks, so each spine drives one wire to its trunk.
   * - trunk
     - ``clkbuf_16``
     - One or more for each clock region: the west logic (west of context3), the north-east logic with the upper
       half of the channel east of heap8, the corner east of heap9 with the channel's lower half, and the bands
       between the rows. Each region is compact, so that no trunk runs along the 80 um channel, whose met4 the
       reserved tracks and stripes thin out.
   * - branch, mid
     - ``clkbuf_16``
     - Within a region, groups of at most 250 fF, which keeps each stage near 0.4 ns of slew at ss. A clock
       gate stands at the branch level.
   * - leaf
     - ``clkbuf_16``
     - Groups of at most 90 fF of registers and SRAM clock pins, which keeps the register clock pins under
       0.11 ns of slew at tt (the limit is 150 ps), and within 250 um of half perimeter, which keeps the far
       pin's wire, routed on met1 and met2 at about 0.9 ohm/um and up to 2.5 times the half perimeter round the
       macros, near 85 ps of slew at tt.

Groups are found by cutting a set of sinks across its longer side into as many parts of even load as the limit
asks for, and a leaf group again while it spans more than its limit; each buffer stands at the mean place of its
sinks. The span limit came in with the second release 1.1 run: grouped by load alone, a leaf in the sparse bands
drove two registers 450 um apart through 1.2 mm of wire, 299 ps at tt. The load counts the pins and a wire of
0.221 fF/um over half the group's box perimeter and half the square root of its pin count times its area. A clock
gate's 30 registers lie spread over the heap's bank, one beside each bit's logic, so each gate gets mids and leaves
of its own among its registers and stays where placement put it, beside its enable and the scan enable's tree. It
is sized up from ``sdlclkp_1`` to ``sdlclkp_4`` for the wire to its mids, and a gated register sees trunk, gate, mid
and leaf where an ungated one sees trunk, branch, mid and leaf. ``apb_pclk`` has a root at its pin and one level of
leaves.

The tree is then balanced at ss on placement parasitics: a leaf whose registers the clock reaches more than
0.15 ns before the leaves' 95th percentile gets one delay cell ahead of it, the one of ``clkbuf_2``,
``clkdlybuf4s15_1``, ``clkdlybuf4s25_1`` and ``clkdlybuf4s50_1`` (0.29 to 0.95 ns at ss) nearest to the shortfall.
The trunks, the clock nets that drive a cell of the tree (delay cells and clock gates among them), get met3 and
met4 as their layer range in both routers, and only the ways into their pins leave it. The router's global layer
setting alone had kept the global routes there, but the detailed router reached short trunks on met1 and met2
inside their pins' gcells; a second pass over the trunks with met3 as the lowest layer of the whole design churned
the route and pushed other trunks down, and is gone.

On the layout of the second release 1.1 run sign-off reads these arrivals at the register clock pins (behind the
tree, on placement parasitics, the flow read 3.57 to 3.93 ns at ss):

.. list-table::
   :header-rows: 1

   * - Region
     - Pins
     - Insertion delay at ss (ns)
     - At tt (ns)
   * - west
     - 3,024
     - 3.91 to 4.22
     - 2.21 to 2.40
   * - north-east
     - 4,404
     - 3.73 to 4.10
     - 2.07 to 2.32
   * - corner east of heap9
     - 966
     - 3.86 to 4.22
     - 2.16 to 2.40
   * - bands
     - 104
     - 3.83 to 4.10
     - 2.19 to 2.33

The mean is 4.00 ns at ss (5.20 ns with the tool-built tree), the spread 0.49 ns, and the port registers stay
within 0.24 ns of their mean. The tree has 868 buffers, 512 delay cells and 160 clock gates (25 of them copies),
and 198.5 mm of routed clock wire; the clock pins see 110 ps of slew at most. In the first release 1.1 run, before
leaves were bounded in span, the bands spread over 3.66 to 4.58 ns and two registers there reached 299 ps of
clock slew at tt; the rule report found 31 of 888 trunk nets on met1 or met2 beyond pin access, and finds none of
898 since the trunks keep their layer range in both routers.

Spare cells
-----------

Spare cells let a later change be made in metal alone. They are placed in groups by ``flow/spares.tcl`` once the
timing-driven placement has given the registers their places, and every group holds the same cells:

.. list-table::
   :header-rows: 1

   * - Roles
     - Cell
   * - ``inv0``, ``inv1``
     - ``inv_2``
   * - ``buf0``, ``buf1``
     - ``buf_2``
   * - ``dly0``
     - ``dlygate4sd3_1``
   * - ``nand0``, ``nand1``, ``nor0``, ``nor1``
     - ``nand2_2``, ``nor2_2``
   * - ``aoi0``
     - ``a21oi_2``
   * - ``xor0``, ``mux0``, ``mux1``
     - ``xor2_2``, ``mux2_2``
   * - ``dff0``, ``dff1``
     - ``sdfrtp_1``
   * - ``tie``
     - ``conb_1``

A group's cells are named ``spare_gNN_ROLE`` and stand in two rows about 50 um long, clear of the taps, with two
free sites between spares for the padding. The tie's low output holds every spare input on the group's own net
``spare_gNN_lo``, so a change frees an input by cutting that net's branch to the pin. The combinational outputs
stay open. The combinational spares, the tie and its net are marked do-not-touch, so no repair sizes, buffers or
removes them. The flip-flops take the ``clk`` port, so the clock tree puts each on the ungated leaf nearest to it,
and the reset and scan enable nets of the nearest ``clk`` register whose reset comes from the core's reset
synchronizer; their data input is tied low, and the chains take them in behind the tree. ``reports/spares.txt``
lists the groups.

Three figures size the spares:

- The budget is about 1% of release 1.2's 36,487 placed cells, 365 cells or 24 groups of fifteen, shared among the
  clock regions in proportion to their registers.
- The reach is a group within 150 um of every register, so that a change can use a spare next to the logic that it
  touches. A greedy cover over a 20 um grid of open places (on rows, off the macros, their halos and the keep-out)
  takes the place that reaches most of the registers still unreached within 140 um, which leaves 10 um for
  legalization and the moves that follow. A group then stands at the emptiest place within 40 um of its centre
  (80 um where nothing fits), weighing the cells there against the distance, and the registers that the groups as
  placed leave beyond 140 um are covered again.
- Revision 2's placed patch, 65 cells with its repair buffers, maps onto 102 to 105 spare cells, 20 of them NOR2
  and 16 MUX2 (``make spare-map``). Groups are added beside its changed registers (``spare_patch_sinks``) until
  twelve stand within 140 um of them. Eight groups of twelve cells, with one NAND2, NOR2 and MUX2 each, held 80
  and failed, so a group has two of each.

On release 3.0's placement the reach sets the count. The cover takes 36 places, where the budget gives 24 (bands 8
for a share of 0, north-east 16 for 12, south-east 2 for 3, west 10 for 9). The second cover adds two groups,
and the patch six more. The result is 44 groups, 660 spare cells and 44 ties, 1.8% and 0.1% of the other placed
cells, over the budget because the bands and the capture registers beside the macros are sparse and far apart.
The farthest register after routing is 146.2 um from a group, and 15 groups within 150 um of revision 2's changed
registers hold its patch on 102 spare cells. Release 2.0's placement took 51 groups (765 spare cells). The floorplan check holds the
groups, their reach (failing above 165 um), their ties, their padding and their flip-flops' clock, reset, scan
enable and chain.

Scan chains
-----------

The eight chains are stitched after the first global placement, by location, and ordered again by clock leaf once
the tree stands (``flow/scan_order.tcl``). A leaf's registers are consecutive, each the nearest of its leaf to the
one before, and the leaves follow the tree depth first, with the latest subtree first among siblings, so that most
links join two registers of one leaf and the others run to a leaf that the clock reaches no later. Each chain keeps
its ports and the start and end registers that placement chose beside them. The 8,596 ``clk`` registers on 612
leaves (release 3.0) are cut into seven equal parts, and each part goes to the chain whose start and end registers lie nearest
to the part's ends, over every assignment. Chain 7 keeps the 85 registers of ``apb_pclk`` alone, since a link
between the two trees would need nanoseconds of hold delay in shift.

The chains hold 1,230 registers each (87 in chain 7), spare flip-flops included, and 8,054 of the 8,689 links
join two registers of one leaf. The hold repair of the tree stage and the ECO rounds inserts 257 buffers, 5 of them
on links that end on a scan input (release 2.0: 168 and 3), where the placement order of release 1.2 took 643, 473
of them on such links. ``reports/scan_chains.txt`` gives the order, which the scan shift
simulation and the floorplan check read.
