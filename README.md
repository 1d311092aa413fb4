# xcm: exchange context manager and timeout heap

`xcm` keeps the exchange contexts of a dual-port 4GFC host bus adapter and times out their exchanges. Four header
streams (receive and transmit on each port) feed one context pipeline, which checks every frame's sequence count
and relative offset against its exchange's context, writes the update back and returns a result. A host command
link opens, rearms, closes and aborts exchanges, whose two timers each wait in a 1,023-entry min-heap, and expiries
leave on an event link. The block is laid out flat on sky130hd with eight SRAM macros (four for the contexts, three
for the lower heap levels and one position table) at 12.55 ns (79.69 MHz).

![layout of release 2.0: the eight SRAM macros, the keep-out, cell density, clock cells and the spare cell groups](runs/layout.png)

**Status: not signed off.** Release 2.0 (layout of commit 125d92f) is signed off but for the die area. Release 2.1,
revision 3 of the design made in metal alone on release 2.0's layout (the held heap error log, `ID` 0x58434D03,
`runs/release_2_1.rst`), is laid out but open: its routing, DRC, LVS, antennas, frozen, equivalence, bench,
coverage and mutants pass, with no cell added, removed, resized or moved and only mcon to met4 changed, but setup,
slew and load miss on the heap log's own 14 changed registers, whose connections cross a full routing channel.

Release 2.0 is a new layout of release 1.2's floorplan with revision 2 of the design in the RTL (the held context
error log, `ID` 0x58434D02), spare cells for a later change in metal alone, and scan chains ordered by clock leaf
(`runs/release_2_0.rst`). Its release run is `make signoff SIGNOFF_FLAGS=--record` at commit 125d92f from a clean
checkout (24 minutes on 8 threads: the flow to GDS, the whole sign-off, the project's checks and the hand-off
views), and it exits 0:

- `xcm`: SIGNOFF OPEN, 28 classes pass (the lock with revision 2's testbench, bench, gatesim, coverage, mutants,
  equiv, rtl, antenna, DRC and LVS among them); the only open item is the die area goal.
- The rule report, the floorplan, spare and scan check, the scan shift simulation through all eight chains
  (1,286 shifts), the four-state reset simulation and the spare map of revision 2's patch pass on the layout,
  and the hand-off views are built from it in the same run (`runs/handoff_views.rst`).
- `signoff run signoff/xcm.toml --release` on the same layout: SIGNOFF FAIL with 29 classes passing (the record
  among them) and `goals` failing on the die area alone, since the release bars admit no open item.

At commit a93498a, with the shared settings moved to `signoff/xcm.common.toml`, `signoff run signoff/xcm.toml` on
the working tree's rebuild of that layout (same DEF and GDS layer digests) again gives SIGNOFF OPEN, 29 pass, die
area open.

The die area stands open in `signoff/pending` for both levels: 3,476,877 um2 against 3,000,000, since on the
3.0 mm2 outline no macro arrangement fits the band budget; the outline is release 1.2's.

Release 2.1 (`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit 7e10ba1, 65 minutes on 8
threads, exits 0; `runs/release_2_1.rst`): release 2.0 is rebuilt and equals its digests, and `xcm` gives SIGNOFF
OPEN with the die area alone open. `xcm_rev3` gives SIGNOFF OPEN with 27 classes passing (frozen, routing, DRC,
LVS, antenna, equiv, rtl, bench, gatesim, coverage, mutants among them) and slack, electrical and goals open.
Revision 3's 29-cell patch is assigned to 58 spare cells and one spare flip-flop in 21 groups; 143 nets are
rerouted (goal 200), and cells added, removed, resized and moved are all 0. The project's checks pass on both
layouts (with the changed masks mcon to met4 only, and the contact check that holds sign-off's li1 except list to
the layout), and both levels' hand-off views are built from them; revision 3's abstract equals release 2.0's.
Open, each under a row of `signoff/pending`:

- setup -8.918 ns at ss on the heap log's 14 changed registers (no other endpoint misses), and 174 slew and 23
  capacitance misses at ss: the log's bits [31:30] stand about 1 mm west of the rest of the log behind word 3, the
  channel between word 2 and word 3 is full on met3 (126 of 127 tracks), so their connections are detoured round
  word 3 to 2.3 mm, and few spares on the way can be freed to buffer them. Three assignments were routed and
  timed (nearest first, -8.244 ns on 62 endpoints; timing-driven, this layout; a repair round with buffers on the
  routed wires, -8.83 ns by the layout tool's timing), none closes;
- three rerouted nets run over twice the span of their pins (rows `metal:wire_span:*`, attempts recorded);
- the die area, as for `xcm`.

`signoff run signoff/xcm_rev3.toml --release` on the same layout gives SIGNOFF FAIL, 28 pass (the record among
them); slack, electrical and goals fail, since the release bars admit no open item.

In release 2.0, setup and hold are met at every corner in both modes (setup +0.409 ns at ss, hold +0.105 ns at ff), with no
slew, capacitance or fanout miss at any corner. Clocks, routing, antennas, DRC, LVS, gate-level simulation,
equivalence with the synthesized netlist and the RTL, IR drop, power, coverage and mutants pass.

Besides the mission's targets, release 2.0 holds these (`runs/release_2_0.rst`): 168 hold-repair cells in
all (at most 300; release 1.2 had 643, 473 of them on scan links), 3 of them on links that end on a scan
input; no global-route overflow at placement, behind the tree or at the route stage (release 1.2: 5, 2 and 4
tracks); and every other figure of release 1.2 held or better, apart from the spares' own share, but the clock
skew and the clock pins' slew (below the table). The spare cells are counted apart from the design's cells in
every count here.

| Figure | Release 1.2 | Release 2.0 | Of it, spares |
|---|---|---|---|
| Placed cells (sign-off) | 36,487 | 36,106 | 816 (765 spares, 51 ties) |
| The design's own placed cells | 36,487 | 35,290 | |
| Hold-repair cells | 643 (473 on scan inputs) | 168 (3 on scan inputs) | |
| Scan links within one clock leaf | placement order | 7,962 of 8,628 links | |
| Cell area | 444,859 um2 | 442,381 um2 | 8,489 um2 |
| Total power at ss, workload activity | 104.59 mW | 104.91 mW | 0.31 mW (their own cells) |
| Leakage | 0.395 mW | 0.391 mW | 0.005 mW |
| Setup at ss | +0.126 ns | +0.409 ns | |
| Hold at ff / tt / ss | +0.062 / +0.135 / +0.378 ns | +0.105 / +0.162 / +0.386 ns | |
| Global-route overflow: placement, tree, route stage | 5, 2, 4 tracks | 0, 0, 0 | |
| Slew misses at ss / tt / ff | 0 / 0 / 0 | 0 / 0 / 0 | |
| Clock skew; clock-pin slew | 0.500 ns; 107 ps | 0.507 ns; 111 ps (not held) | |
| Open rows | die area | die area | |

Not held or not done in release 2.0:

- The spares take 2.2% of the placed cells (765 cells and 51 ties in 51 groups) where the plan gives about 1%.
  The reach of 150 um to every register over the sparse bands and the capture registers beside the macros takes
  41 groups alone, and revision 2's patch, which maps onto 102 spare cells, five more beside its registers
  (three attempts in `runs/release_2_0.rst`).
- The clock skew (0.507 ns against release 1.2's 0.500) and the register clock pins' slew (111 ps against 107)
  are not held to the picosecond. The tree is built as in release 1.2 on a new placement with 102 more sinks, the
  plan keeps release 1.2's tree design, and a tighter balance would add delay cells and power, so no attempt was
  made. The design's own power is 104.594 mW against 104.592 with the spares' own cells taken out, and about
  104.55 mW when their flip-flops' clock pins are taken out too (`runs/release_2_0.rst`).
- The spares hold revision 2's patch beside its own registers; a change of that size elsewhere finds one to three
  groups within reach, and no spare flip-flop is on `apb_pclk` (findings B2 and B3 of the review of release 2.0 as
  built, open for the metal-only change).
- Review findings S1 and S4 are for the metal-only change after this release, which has not been made
  (`doc/design_review.rst`).
- The layout tool's antenna check credits a driver's diffusion through a met4 jumper where sign-off does not; the
  one net that sign-off found is routed below met4 by name in the final stage, so a later layout may bring
  another.
- The spares' tie nets are routed on met1 and met2, and 17 of the 51 on met3 as well; that each input's branch
  can be cut on met1 alone, as the metal-only change wants, was not checked.
- 47 registers whose next state is a constant are kept by the register-keeping policy of synthesis; they are
  listed with their reasons, and the RTL, fixed for this release, keeps them.
- The longest-wire rule is a bar for the ECO rounds on the routed length but is not enforced by repair (release
  1.2's item, unchanged).

## Releases

| Release | Layout | Records | Sign-off from a clean checkout | Release bars |
|---|---|---|---|---|
| 2.1 | revision 3 in metal alone on release 2.0, built by commit 7e10ba1 | the commit that adds this line's figures | `xcm`: SIGNOFF OPEN, die area only, digests equal release 2.0's; `xcm_rev3`: SIGNOFF OPEN, 27 pass, slack, electrical and die area open; `make signoff` exits 0 and builds both levels' views | `xcm_rev3`: SIGNOFF FAIL, 28 pass (the record among them); slack, electrical and goals fail |
| 2.0 | commit 125d92f | the commit that adds this line's figures | SIGNOFF OPEN: die area only; `make signoff` exits 0 and builds the views from the layout | SIGNOFF FAIL: 29 pass (the record among them); goals fails on the die area |
| 1.3 | release 1.2 (commit 44df8eb) and revision 2 (the ECO of commit fffd08e on it) | commit 20e93ee | `xcm`: SIGNOFF OPEN, die area only, same DEF as 1.2; `xcm_rev2`: SIGNOFF OPEN, 28 pass, die area and rerouted nets open; `make signoff` exits 0 | `xcm_rev2`: SIGNOFF FAIL, 29 pass (the record among them); goals fails on the two open items |
| 1.2 | commit 44df8eb | the commit that adds this line's figures | SIGNOFF OPEN: die area only; `make signoff` exits 0 | SIGNOFF FAIL: 28 pass (the record among them); goals fails on the die area, since the bars admit no open item |
| 1.1 | commit 69cfb3a | the commit that adds this line's figures | SIGNOFF OPEN: setup -0.013 ns on 3 scan inputs, 2 slew misses, die area; `make signoff` exits 0 | SIGNOFF FAIL: 26 pass (the record among them); slack, electrical and goals fail, since the bars admit no open item |
| 1.0 | commit 4a21a73 | commit 1d1274f | SIGNOFF OPEN: setup -0.434 ns, 101 slew misses at ss, die area | SIGNOFF FAIL (slack, electrical, goals) |

A release is named by the commit of its layout and the commit of its records; only main lands, so no tag names
it. Release 1.3's own flows (revision 2 as a functional change on release 1.2's layout, `signoff/xcm_rev2.toml`
and the `rev2-*` targets) are not on main since release 2.0: check out commit 20e93ee and run `make signoff` there
to build it. The general functional ECO flow stays (`make eco-synth`, `eco-patch`, `eco-layout`, `eco-gds` with
`ECO_BASE` naming a released layout's flow folder).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 34,000 | 35,290 of the design, 36,106 with the spares (168 hold-repair cells; 1,428 tree cells: 878 clock buffers, 535 delay cells, 15 gate copies tree cells); 24,084 synthesized, 8,534 registers, at header queue depth 3 | release 2.0 run |
| Header queue depth | 1 to 4, nearest 34,000 | 3 (depths 1 to 4 give 19,713 / 21,851 / 24,055 / 27,314 synthesized cells in revision 1) | `make size-sweep`, before the last two RTL changes of revision 1 |
| Outline | 1.6 : 1, 45% starting utilization, at most 3,000,000 um2 | 2,358.42 x 1,474.24 um, 3,476,877 um2 (open), release 1.2's outline, sized from its 338,318 um2 of cells entering placement; revision 2's take 335,967 um2, 27.4% of the free core | release 2.0 run, `make check-floorplan` |
| Band budget | no cut above 70% | worst cut 70% (stretch: 588 nets on 845 tracks); none fits on the goal outline | `make budget` |
| Global-route overflow | 0 | 0 at placement, behind the tree and at the route stage | release 2.0 flow |
| Setup at ss_100C_1v60, 0.38 ns uncertainty | slack >= 0 | +0.409 ns, both modes | release 2.0 run |
| Hold at ss, tt and ff, 0.05 ns uncertainty | slack >= 0 | +0.105 ns (ff), +0.162 ns (tt), +0.386 ns (ss), both modes | release 2.0 run |
| Electrical (slew, capacitance, fanout, port buffers) | within the limits | no miss at any corner in either mode | release 2.0 run |
| Clock slew, skew and latency | within the limits | latency 3.84 ns at ss (4.02 in release 1.2), skew 0.507 ns (0.500), port registers 0.18 ns (0.22), clock-pin slew 111 ps (107) | release 2.0 run |
| Static IR drop per rail, 5 mW added per SRAM | <= 3% | 0.154% on the worse rail (power 104.91 mW) | release 2.0 run |
| Routing, antennas, DRC, LVS | clean | clean | release 2.0 run |
| Headers per cycle | >= 0.99 | 1.0000 sustained: the arbiter grants at most one queue head a cycle (the workload run's 1.0013 counts the 8,000 headers from the first acceptance to the last, with the queues filling at the start) | bench `+test=workload`, release 2.0 run |
| Header latency | <= 8 cycles | 7 | bench `+test=latency`, release 2.0 run |
| Expiry latency | <= 3 cycles | 2 | bench `+test=latency`, release 2.0 run |
| Coverage | 90% of lines and branches | 98.05% and 98.34% | release 2.0 run |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 100% | release 2.0 run |
| Hold-repair cells | at most 300 | 168 (3 on links that end on a scan input) | `make hold-cells`, release 2.0 run |
| Scan chains | seven `clk` chains within one register, the `apb_pclk` chain alone, ordered by clock leaf | seven `clk` chains of 1,221 or 1,222 registers (spare flip-flops among them), 87 in the `apb_pclk` chain; 7,962 of 8,628 links | `make check-floorplan`, release 2.0 run |
| Spare cells | about 1% of the placed cells; every register within about 150 um of a group; revision 2's patch held by the groups near its registers | 765 cells and 51 ties in 51 groups, 2.2% (not held); farthest register 150.5 um; the patch on 102 spare cells of 13 groups | `make check-floorplan`, `make spare-reach`, release 2.0 run |
| Revision 3 in metal alone | no cell added, removed, resized or moved; at most 200 rerouted nets; only mcon to met4 changed; timing met | 0, 0, 0, 0; 143 nets; mcon, met1 to met4 and their vias; setup -8.918 ns at ss on 14 endpoints and 174 slew misses (open) | release 2.1 run: `signoff run signoff/xcm_rev3.toml`, `make rev3-masks` |
| Rule report: clock trunk on met3 and met4 | none below met3 | none of 902 trunk nets | `make rule-report` on the release 2.0 layout |
| Rule report: padding of 4:1 muxes and 5-input cells | none missing | none missing of 3,008 | `make rule-report`, same layout |
| Rule report: reserved met4 tracks | no block wire | none | `make rule-report`, same layout |

The release run's figures are in `runs/signoff.csv`. The RTL and testbench in `rtl/` and `tb/` hold revision 2;
the testbench is the specification's locked copy.

## Use

The sign-off command `signoff` is a required tool. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; the rest are the open tools installed with
the kit (KLayout, OpenROAD, Verilator, rumur for the models).

The test command, which CI runs on every landing, is

    bash .ci/run

It runs sign-off's lock, design, bench, coverage and mutants checks, revision 3's lock, design and bench on its
patched copy, the ECO patch's refusal of a bad netlist, the flow through the clock tree with the band budget, the
placement checks, the floorplan, spare and chain checks behind the tree and the scan shift simulation through the
chains on their leaf order, the floorplan, spare reach and spare assignment checks on bad inputs, the equivalence
proof of the placed netlist and sign-off's early checks of the placed design. On a fresh clone of commit 7e10ba1
with an empty HOME it passed in 11.2 minutes on 6 threads beside the release 2.1 run (14 of 14 steps). Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `budget`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stage by stage, each redone when its inputs' content changes |
| `make budget-bad` | the band budget on arrangement D at the goal outline, which must fail |
| `make signoff` | builds release 2.0 to GDS and holds it to its digests, makes revision 3 on it, runs both levels' sign-off side by side, the project's checks on both layouts and both levels' hand-off views from their runs' parasitics |
| `make spare-reach`, `spare-reach-bad` | revision 2's placed patch mapped onto the spares near its registers; the same on a layout without spares, which must fail |
| `make rev3-src`, `rev3-patch`, `spare-map`, `rev3-layout` | revision 3: the patched copy of `rtl/` and `tb/` (`eco/rev3/`), its patch against release 2.0's routed netlist, the assignment to release 2.0's spares, and the layout in metal alone after the digest check |
| `make spare-map-bad` | the assignment of a patch larger than the spares in reach, and of a layout without spares, which must fail |
| `make release-check`, `release-check-bad` | release 2.0's rebuilt DEF and GDS layers against `signoff/release_2_0.digests`; a DEF with one cell moved, which must fail |
| `make metal-edit`, `metal-route`, `metal-splice`, `metal-antenna`, `metal-final`, `metal-gds`, `metal-edit-bad` | a change in metal alone on a released layout (`METAL_BASE`, `METAL_EDIT`): the edit, the held-wire route with released neighbours, the splice and its checks, antenna rounds, final views and stream; an edit onto a clock net, which must be refused |
| `make rev3-checks`, `rev3-masks`, `rev3-masks-bad`, `rev3-signoff`, `rev3-handoff` | revision 3's project checks and changed masks, a GDS with one cell moved (must fail), its sign-off and views |
| `make rev3-contacts`, `rev3-contacts-bad` | revision 3's li1 differs from release 2.0's only by contacts inside the pins of their nets, which sign-off's frozen except list names exactly; a layout with a patched spare moved (must fail) |
| `make rev3-picture`, `rev3-cut-trial` | the layout with revision 3's wires drawn over it (`runs/release_2_1_change.png`); a repair round after the route as a trial (cuts on the routed wires and the assignment with buffers there) |
| `make hold-cells`, `spare-share`, `constant-registers` | the hold-repair cells and their chains on scan inputs; the spares' share of cells, area and power; the registers whose next state is a constant, against their list |
| `make eco-synth`, `eco-patch`, `eco-layout`, `eco-gds`, `eco-patch-bad` | a functional ECO of the working tree's RTL on a released layout (`ECO_BASE`), and the patch's refusal of a bad netlist |
| `make model` | both Murphi models (outside CI) |
| `make -C tests/unit` | the unit benches of the heap, the pipeline and the front end |
| `make size-sweep` | synthesis at header queue depths 1 to 4 |
| `make handoff` | the hand-off views from the routed database and a sign-off run's parasitics (`HANDOFF_PARASITICS`), with the abstract checked against the GDS and the DEF and the models against flat timing |
| `make check-abstract-bad` | the abstract check on a copy with one pin moved, which must fail |
| `make picture` | the layout picture (`runs/layout.png` is the release 2.0 run's layout), which fails on a DEF without placed cells or macros |
| `make margins` | the measurements behind the flow's hold and slew margins, on the layout and a sign-off run's parasitics (`MARGIN_PARASITICS`) |

## Documents

- `doc/specification.rst`: the design at the logic level, the model checking and the verification plan
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet
- `doc/floorplan.rst`: outline, band budget, macro arrangement, pins, power grid, clock tree, spare cells and scan
  order, and the west-edge pin order for the link layer
- `doc/integration.rst`: the hand-off views, pins, budgets, power, resets, scan and spare cells as the chip sees
  them
- `doc/design_review.rst`: the review findings with their fixes and the tests or runs that cover them
- `runs/`: the run table and a record of every run that decided something
