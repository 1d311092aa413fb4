# xcm: exchange context manager and timeout heap

`xcm` keeps the exchange contexts of a dual-port 4GFC host bus adapter and times out their exchanges. Four header
streams (receive and transmit on each port) feed one context pipeline, which checks every frame's sequence count
and relative offset against its exchange's context, writes the update back and returns a result. A host command
link opens, rearms, closes and aborts exchanges, whose two timers each wait in a 1,023-entry min-heap, and expiries
leave on an event link. The block is laid out flat on sky130hd with eight SRAM macros (four for the contexts, three
for the lower heap levels and one position table) at 12.55 ns (79.69 MHz). The design that is laid out is revision 3
(the held heap error log, `ID` 0x58434D03).

![layout of release 3.0: the eight SRAM macros, the keep-out, cell density, clock cells and the spare cell groups](runs/layout.png)

**Status: not signed off; the die area alone is open.** Release 3.0 (layout of commit 9c93985, built again from the
same RTL and flow by the release run at commit d271018, whose constraints give the SRAMs' clock pins setup
uncertainty beside their hold uncertainty, with the same layout and figures; records in `runs/release_3_0.rst`) is a new layout of revision 3 with the heap's handling of upset words: a heap word that fails
its parity check is removed without being compared, moved or written again, and a sift that meets one ends with a
rebuild of the heap, so one upset costs only its own timer. The SRAMs are timed at ss and ff with factors derived
from the kit's data. The release run, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit d271018
(39 minutes on 8 threads, beside CI on 6: the flow to GDS, the whole sign-off, the project's checks and the hand-off views), exits 0
with `xcm_rev3`: SIGNOFF OPEN, 28 classes passing. The one open item, under its row of `signoff/pending`, is the die
area, 3,476,877 um2 against 3,000,000, as in every release since 1.2: on the 3.0 mm2 outline no macro arrangement
fits the band budget. The die, macros and pins are release 1.2's.

Everything else passes: the bench, that is the specification's locked bench's ten runs (among them the heap run,
whose case of an upset last word expects the timer to be dropped) and revision 3's `heaplog` run, and the same eleven
in gatesim on both netlists; coverage 98.06% of lines and 98.27% of branches; mutants 90% of 30 and 100% of 20 in
control logic; setup +0.036 ns at ss and hold +0.114 ns at ff in both modes, electrical, clocks, routing, antennas,
DRC, LVS, equivalence and the RTL match, structure, crossings, IR drop and power; and the project's checks (rule
report, unread inputs, floorplan, spare and scan check, scan shift through all eight chains, four-state reset
simulation, spare reach, SRAM margins, the paths through the SRAMs, the upset bench), and the hand-off views are
built from the layout. Every figure of a path through an SRAM rests on the kit's typical view scaled by those
factors, so it is an estimate (Integration notes, SRAM timing at the slow and fast corners). `signoff run
signoff/xcm_rev3.toml --release` on the same layout: SIGNOFF FAIL with 29 classes passing (the record among them);
goals fails on the die area alone, since the release bars admit no open item. `rtl/` with the locked bench alone
(`signoff/xcm.toml`, lock, design, bench, coverage and mutants on the same checkout) passes all five: coverage 91.09%
and 90.09%, mutants 86.7% and 100%; its layout is not built. Commits after d271018 change the documents and records
alone.

Release 2.1 (revision 3 in metal alone on release 2.0's layout) was not signed off, since its setup and slew
missed on the heap log's registers (`runs/release_2_1.rst`). Release 3.0 replaces it and lays revision 3 out anew,
so the heap log's registers stand beside the rest of it. The scripts of that change in metal alone and of the
functional ECO flow (`mk/rev3.mk`, `mk/metal.mk`, `mk/eco.mk` and the scripts that they call) stay in the tree but
are not in make or CI: check out commit 15abc4f and run `make signoff` there to build release 2.1.

Release 3.0 holds these besides the mission's targets (`runs/release_3_0.rst`): no global-route overflow at
placement, behind the tree or at the route stage; 257 hold-repair cells (at most 300; release 2.0 had 168), 5 of
them on links that end on a scan input; and release 2.0's die, macros, pins and power grid.

| Figure | Release 2.0 | Release 3.0 | Of it, spares |
|---|---|---|---|
| Synthesized cells, registers | 24,084, 8,534 (revision 2) | 24,735, 8,609 (revision 3 and the heap's rebuild) | |
| Cells entering placement | 335,967 um2 | 341,553 um2 | |
| Placed cells (sign-off) | 36,106 | 37,366 | 704 (660 spares, 44 ties) |
| The design's own placed cells | 35,290 | 36,662 | |
| Hold-repair cells | 168 (3 on scan inputs) | 257 (5 on scan inputs) | |
| Scan links within one clock leaf | 7,962 of 8,628 | 8,054 of 8,689 | |
| Cell area | 442,381 um2 | 449,218 um2 | 7,327 um2 |
| Total power at ss, workload activity | 104.91 mW | 104.98 mW | 0.27 mW (their own cells) |
| Leakage | 0.391 mW | 0.396 mW | 0.004 mW |
| Setup at ss | +0.409 ns | +0.036 ns | |
| Hold at ff / tt / ss | +0.105 / +0.162 / +0.386 ns | +0.114 / +0.195 / +0.413 ns | |
| Global-route overflow: placement, tree, route stage | 0, 0, 0 | 0, 0, 0 | |
| Slew misses at ss / tt / ff | 0 / 0 / 0 | 0 / 0 / 0 | |
| Clock latency at ss; skew; clock-pin slew | 3.84 ns; 0.507 ns; 111 ps | 3.90 ns; 0.406 ns; 109 ps | |
| Open rows | die area | die area | |

Setup at ss is +0.036 ns, against +0.409 ns in release 2.0. The worst path runs from `evt_ready`, with its 6.3 ns
budget, through the expiry decision and the heap's read issue, which now also serves the removal and rebuild
states, to the register of the read's source (`u_heap.odd_from[1]`). The paths into the SRAMs keep 0.133 ns at
least, with their setup checks at the slow corner's factor (0.227 ns where the view gives 0.103 ns).

## Releases

| Release | Layout | Records | Sign-off from a clean checkout | Release bars |
|---|---|---|---|---|
| 3.0 | revision 3 with the heap's rebuild, laid out anew on release 1.2's die, commit 9c93985; built again at commit a658a5d, same figures, with the locked bench's updated heap run, and at commit d271018, same layout and figures, with setup uncertainty on the SRAMs' clock pins | the commit that adds this line's figures | `xcm_rev3` at d271018 and at a658a5d: SIGNOFF OPEN, 28 pass, die area open; `make signoff` exits 0 and builds the views (at 9c93985: 24 pass, the locked heap run, coverage and mutants open too) | `xcm_rev3` at d271018 and at a658a5d: SIGNOFF FAIL, 29 pass (the record among them); goals fails on the die area |
| 2.1 | revision 3 in metal alone on release 2.0, built by commit 7e10ba1 (not signed off, replaced by 3.0; its flows run at commit 15abc4f) | commit 15abc4f | `xcm`: SIGNOFF OPEN, die area only, digests equal release 2.0's; `xcm_rev3`: SIGNOFF OPEN, 27 pass, slack, electrical and die area open; `make signoff` exits 0 and builds both levels' views | `xcm_rev3`: SIGNOFF FAIL, 28 pass (the record among them); slack, electrical and goals fail |
| 2.0 | commit 125d92f | the commit that adds this line's figures | SIGNOFF OPEN: die area only; `make signoff` exits 0 and builds the views from the layout | SIGNOFF FAIL: 29 pass (the record among them); goals fails on the die area |
| 1.3 | release 1.2 (commit 44df8eb) and revision 2 (the ECO of commit fffd08e on it) | commit 20e93ee | `xcm`: SIGNOFF OPEN, die area only, same DEF as 1.2; `xcm_rev2`: SIGNOFF OPEN, 28 pass, die area and rerouted nets open; `make signoff` exits 0 | `xcm_rev2`: SIGNOFF FAIL, 29 pass (the record among them); goals fails on the two open items |
| 1.2 | commit 44df8eb | the commit that adds this line's figures | SIGNOFF OPEN: die area only; `make signoff` exits 0 | SIGNOFF FAIL: 28 pass (the record among them); goals fails on the die area, since the bars admit no open item |
| 1.1 | commit 69cfb3a | the commit that adds this line's figures | SIGNOFF OPEN: setup -0.013 ns on 3 scan inputs, 2 slew misses, die area; `make signoff` exits 0 | SIGNOFF FAIL: 26 pass (the record among them); slack, electrical and goals fail, since the bars admit no open item |
| 1.0 | commit 4a21a73 | commit 1d1274f | SIGNOFF OPEN: setup -0.434 ns, 101 slew misses at ss, die area | SIGNOFF FAIL (slack, electrical, goals) |

A release is named by the commit of its layout and the commit of its records; only main lands, so no tag names
it. Release 1.3's own flows (revision 2 as a functional change on release 1.2's layout, `signoff/xcm_rev2.toml`
and the `rev2-*` targets) are not on main since release 2.0: check out commit 20e93ee and run `make signoff` there
to build it. The general functional ECO flow (`mk/eco.mk`: a change of the RTL on a released layout) and the
change in metal alone (`mk/metal.mk`) run at commit 15abc4f.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 34,000 | 36,662 of the design, 37,366 with the spares (257 hold-repair cells); 24,735 synthesized, 8,609 registers, at header queue depth 3 | release 3.0 run |
| Header queue depth | 1 to 4, nearest 34,000 | 3 (depths 1 to 4 give 19,713 / 21,851 / 24,055 / 27,314 synthesized cells in revision 1) | `make size-sweep`, before the last two RTL changes of revision 1 |
| Outline | 1.6 : 1, 45% starting utilization, at most 3,000,000 um2 | 2,358.42 x 1,474.24 um, 3,476,877 um2 (open), release 1.2's die, which is a growth of 1.1572 over the 45% core of revision 3's 341,553 um2 of cells entering placement, 27.9% of the free core | release 3.0 run, `make check-floorplan` |
| Band budget | no cut above 70% | worst cut 69%; none fits on the goal outline | `make budget`, release 3.0 run |
| Global-route overflow | 0 | 0 at placement, behind the tree and at the route stage | release 3.0 flow |
| Setup at ss_100C_1v60, 0.38 ns uncertainty (the SRAMs' clock pins too) | slack >= 0 | +0.036 ns (func), +2.246 ns (shift); paths through the SRAMs estimated with the kit's typical view at a factor of 2.20 | release 3.0 run |
| Hold at ss, tt and ff, 0.05 ns uncertainty (0.074 ns at the SRAMs' clock pins) | slack >= 0 | +0.114 ns (ff), +0.195 ns (tt), +0.413 ns (ss), both modes | release 3.0 run |
| Paths from and to the SRAMs, apart | slack >= 0 at the targets' corners | setup at ss: from the macros +3.219 ns, into them +0.133 ns; hold into them +0.162 ns (ff), +0.260 ns (tt), +0.557 ns (ss); estimates | `make macro-paths`, release 3.0 run |
| Electrical (slew, capacitance, fanout, port buffers) | within the limits | no miss at any corner in either mode | release 3.0 run |
| Clock slew, skew and latency | within the limits | latency 3.90 ns at ss, skew 0.406 ns, port registers 0.22 ns, clock-pin slew 109 ps | release 3.0 run |
| Static IR drop per rail, 5 mW added per SRAM | <= 3% | 0.154% on the worse rail (power 104.98 mW) | release 3.0 run |
| Routing, antennas, DRC, LVS | clean | clean | release 3.0 run |
| Headers per cycle | >= 0.99 | 1.0000 sustained: the arbiter grants at most one queue head a cycle (the workload run's 1.0013 counts the 8,000 headers from the first acceptance to the last, with the queues filling at the start) | bench `+test=workload`, release 3.0 run |
| Header latency | <= 8 cycles | 7 | bench `+test=latency`, release 3.0 run |
| Expiry latency | <= 3 cycles | 2 | bench `+test=latency`, release 3.0 run |
| Coverage | 90% of lines and branches | 98.06% and 98.27% (98.1% and 98.3% by the design's own bench alone) | release 3.0 run |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30) and 100% (20 of 20) (86.7% and 100% by the design's own bench alone) | release 3.0 run |
| Upset heap words | no other exchange's timer removed, doubled, held or sent under another ID | cases U1 to U4 and the divider run pass (release 3.0 run); U1 to U3 failed on the design before the mend (`runs/release_3_0.rst`, The mend) | `make upset` |
| Hold-repair cells | at most 300 | 257 (5 on links that end on a scan input) | `make hold-cells`, release 3.0 run |
| Scan chains | seven `clk` chains within one register, the `apb_pclk` chain alone, ordered by clock leaf | seven `clk` chains of 1,230 registers (spare flip-flops among them), 87 in the `apb_pclk` chain; 8,054 of 8,689 links join two registers of one leaf; the shift passes through all eight (1,294 shifts) | `make check-floorplan`, `make scan-sim`, release 3.0 run |
| Spare cells | about 1% of the placed cells; every register within about 150 um of a group; revision 2's patch held by the groups near its registers | 660 cells and 44 ties in 44 groups, 1.8% (not held); farthest register 146.2 um; the patch on 102 spare cells of 15 groups | `make check-floorplan`, `make spare-reach`, release 3.0 run |
| Rule report: clock trunk on met3 and met4 | none below met3 | none of 874 trunk nets (the tree builder's dummy loads, which drive nothing, are not buffer stages) | `make rule-report`, release 3.0 run |
| Rule report: padding of 4:1 muxes and 5-input cells | none missing | none missing of 3,128 | `make rule-report`, same layout |
| Rule report: reserved met4 tracks | no block wire | none | `make rule-report`, same layout |

The release run's figures are in `runs/signoff.csv`. The RTL and testbench in `rtl/` and `tb/` hold revision 2, and
the testbench is the specification's locked copy; revision 3 is the patches under `eco/rev3/`, which make applies to
a copy.

## Use

The sign-off command `signoff` is a required tool. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; the rest are the open tools installed with
the kit (KLayout, OpenROAD, Verilator, rumur for the models).

The test command, which CI runs on every landing, is

    bash .ci/run

It runs, on revision 3's patched copy, sign-off's lock, design, bench, coverage and mutants checks, and on `rtl/`
its lock, design and bench with the locked testbench, then the upset bench, the heap unit bench, the SRAM margin
check and its bad case, the release's flow through the clock tree with the band budget's bad case, the unread-input
check and its bad case, the placement checks, the floorplan, spare and chain checks behind the tree and the scan
shift simulation through the chains on their leaf order, the floorplan and spare reach checks on bad inputs, the
equivalence proof of the placed netlist and sign-off's early checks of the placed design. On a fresh clone of
commit d271018 with an empty HOME it passed in 21.4 minutes on 6 threads, beside the release run on 8 (18 of 18
steps). Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `budget`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stage by stage on `rtl/`, each redone when its inputs' content changes |
| `make rev3-src`, `rev3-TARGET` | revision 3's patched copy of `rtl/` and `tb/` (`eco/rev3/`), and any target of this table run on it in the release's flow folder (`build/release/flow`), such as `make rev3-gds` |
| `make signoff` | builds release 3.0 to GDS, runs its whole sign-off, the project's checks on its layout and the hand-off views from the run's parasitics |
| `make budget-bad` | the band budget on arrangement D at the goal outline, which must fail |
| `make unread-inputs`, `unread-inputs-write`, `unread-inputs-bad` | the unread header and command bits of the synthesized netlist against sign-off's allow list and the fields that no check reads; the list written again; a netlist with a SEQ_ID bit left unread (must fail) |
| `make sram-margin`, `sram-margin-bad` | the SRAM factors of the constraints against the kit's views, and the uncertainty on their clock pins, which must give setup and hold; the old factor of 1.10 and hold uncertainty alone on the clock pins (each must fail) |
| `make macro-paths`, `macro-paths-bad` | the slack of paths from and to the SRAMs apart from the rest, in both modes at each corner, on a routed layout and a sign-off run's parasitics; the SRAMs at their 100 C view's face value (must fail) |
| `make upset` | the upset bench, cases U1 to U4 and the timebase at a `TICK_DIV` of 1,500 (`UPSET_RTL` names the RTL folder) |
| `make spare-reach`, `spare-reach-bad` | revision 2's placed patch mapped onto the spares near its registers; the same on a layout without spares, which must fail |
| `make hold-cells`, `spare-share`, `constant-registers` | the hold-repair cells and their chains on scan inputs; the spares' share of cells, area and power; the registers whose next state is a constant, against their list |
| `make model` | both Murphi models (outside CI) |
| `make -C tests/unit` | the unit benches of the heap, the pipeline and the front end |
| `make size-sweep` | synthesis at header queue depths 1 to 4 |
| `make handoff` | the hand-off views from the routed database and a sign-off run's parasitics (`HANDOFF_PARASITICS`), with the abstract checked against the GDS and the DEF and the models against flat timing |
| `make check-abstract-bad` | the abstract check on a copy with one pin moved, which must fail |
| `make picture` | the layout picture (`runs/layout.png` is the release 3.0 run's layout), which fails on a DEF without placed cells or macros |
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
