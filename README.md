# xcm: exchange context manager and timeout heap

`xcm` keeps the exchange contexts of a dual-port 4GFC host bus adapter and times out their exchanges. Four header
streams (receive and transmit on each port) feed one context pipeline, which checks every frame's sequence count
and relative offset against its exchange's context, writes the update back and returns a result. A host command
link opens, rearms, closes and aborts exchanges, whose two timers each wait in a 1,023-entry min-heap, and expiries
leave on an event link. The block is laid out flat on sky130hd with eight SRAM macros (four for the contexts, three
for the lower heap levels and one position table) at 12.55 ns (79.69 MHz).

![layout of release 1.2, which revision 2 keeps: the eight SRAM macros, the keep-out, cell density and clock cells](runs/layout.png)

**Status: not signed off.** Release 1.3 holds two layouts. Release 1.2 (the layout of commit 44df8eb, revision 1
of the design) is rebuilt by make byte for byte and signed off as before. Revision 2, which holds the first
uncorrectable context error in `CTX_ERR_LOG` and reads `ID` 0x58434D02, is made as a functional change on that
routed layout (`runs/rev2_eco.rst`). The release 1.3 run is `make signoff SIGNOFF_FLAGS=--record` at commit
fffd08e from a clean checkout (68 minutes on 8 threads, revision 2's ECO built beside release 1.2's sign-off), and
it exits 0:

- `xcm` (release 1.2): SIGNOFF OPEN, 27 classes pass, on the same DEF as the release 1.2 run (SHA-256
  8a90ce63...); the only open item is the die area goal, 3,476,877 um2 against 3,000,000, since on the 3.0 mm2
  outline no macro arrangement fits the band budget.
- `xcm_rev2` (revision 2): SIGNOFF OPEN, 28 classes pass, frozen, equiv, rtl, grid, bench, gatesim, coverage and
  mutants among them; `goals` is open on the die area (the same outline) and on the rerouted nets.
- The rule report, the floorplan check, the scan shift simulation (8 chains, 1,278 shifts) and the four-state
  reset simulation pass on both layouts. `signoff run signoff/xcm_rev2.toml --release` on revision 2's layout
  gives SIGNOFF FAIL with 29 classes passing (the record among them) and `goals` failing on those two items, since
  the bars admit no open item.

An earlier whole run of revision 2 (commit a9348e6) failed `grid` on 200 supply pins of the cells and fill that
the ECO placed, which commit 0505940 connects (`runs/rev2_eco.rst`).

The open items stand in `signoff/pending` with their figures, causes and attempts. Revision 2's patch adds 65 cells
and removes 11, moves no cell of release 1.2 and keeps its pins, outline, clock tree, scan chains and met5; its
detailed routing rerouted 1,146 nets against the goal of 200, which stays open after three attempts.

Setup and hold are met at every corner in both modes on both layouts (release 1.2: setup +0.126 ns at ss, hold
+0.062 ns at ff; revision 2: setup +0.171 ns, hold +0.062 ns), with no slew, capacitance or fanout miss at any
corner. Clocks, routing, antennas, DRC, LVS, gate-level simulation, equivalence with the synthesized netlist and
the RTL, IR drop, power, coverage and mutants pass on both.

Release 1.2 repairs hold behind the clock tree with a margin measured from release 1.1's routes (0.11 ns) instead
of a flat 0.25 ns, which had put 6,187 hold buffers on the design; it has 643 (`runs/release_1_2.rst`).
`doc/design_review.rst` gives the review findings with the cases that cover them (M1 to M4 for release 1.2, E1 to
E4 for revision 2). Unless the tables say otherwise, the figures below come from the release 1.3 run
(`runs/signoff.csv`) and its post-checks.

| Figure | Release 1.1 | Release 1.2 | Revision 2 |
|---|---|---|---|
| Placed cells (sign-off) | 41,990 | 36,487 | 36,548 (65 added and 11 removed by the ECO) |
| Hold buffers (tree stage + ECO rounds) | 6,188 + 0 | 643 + 0 | as release 1.2 |
| Placed cells without hold buffers and the 1,405 tree cells | 34,397 | 34,439 | 34,500 |
| Cell area | 491,129 um2 | 444,859 um2 | 445,270 um2 |
| Total power at ss, workload activity | 105.18 mW | 104.59 mW | 104.65 mW |
| Leakage | 0.438 mW | 0.395 mW | 0.396 mW |
| Hold buffers' power, sign-off's per-instance table | 0.555 mW (0.9%) | 0.038 mW (0.1%) | not measured |
| Setup at ss | -0.013 ns on 3 scan inputs (open) | +0.126 ns | +0.171 ns |
| Hold at ff / tt / ss | +0.210 / +0.304 / +0.593 ns | +0.062 / +0.135 / +0.378 ns | +0.062 / +0.135 / +0.378 ns |
| Slew misses at ss / tt / ff | 2 / 0 / 0 (open) | 0 / 0 / 0 | 0 / 0 / 0 |
| Open rows | die area, setup, electrical | die area | die area, rerouted nets |

Not held or not done in revision 2: the ECO's detailed routing rerouted 1,146 nets against the goal of 200; its
incremental global route left 86 tracks over the adjusted capacity (free tracks remained, and the detailed router
closed with no violation); the patch's choice of nets rests on simulation (rare conditions set on purpose), and only sign-off's equivalence
checks prove it; the plan's new register for `[30]` is release 1.2's constant register of that bit, on its own
clock leaf (`runs/rev2_eco.rst`).

Not held or not done in release 1.2: the route stage's global route has 4 tracks of overflow (0 in release 1.1),
which the detailed router clears; the longest-wire rule is a bar for the ECO rounds on the routed length but is
not enforced by repair, which lost over 1 ns of setup in every form tried (312 nets stay routed over 900 um, all
within the slew limit at sign-off); the scan chains keep their placement order, so the 473 hold buffer chains on
SCD pins all sit on links between two clock leaves.

## Releases

| Release | Layout | Records | Sign-off from a clean checkout | Release bars |
|---|---|---|---|---|
| 1.3 | release 1.2 (commit 44df8eb) and revision 2 (the ECO of commit fffd08e on it) | the commit that adds this line's figures | `xcm`: SIGNOFF OPEN, die area only, same DEF as 1.2; `xcm_rev2`: SIGNOFF OPEN, 28 pass, die area and rerouted nets open; `make signoff` exits 0 | `xcm_rev2`: SIGNOFF FAIL, 29 pass (the record among them); goals fails on the two open items |
| 1.2 | commit 44df8eb | the commit that adds this line's figures | SIGNOFF OPEN: die area only; `make signoff` exits 0 | SIGNOFF FAIL: 28 pass (the record among them); goals fails on the die area, since the bars admit no open item |
| 1.1 | commit 69cfb3a | the commit that adds this line's figures | SIGNOFF OPEN: setup -0.013 ns on 3 scan inputs, 2 slew misses, die area; `make signoff` exits 0 | SIGNOFF FAIL: 26 pass (the record among them); slack, electrical and goals fail, since the bars admit no open item |
| 1.0 | commit 4a21a73 | commit 1d1274f | SIGNOFF OPEN: setup -0.434 ns, 101 slew misses at ss, die area | SIGNOFF FAIL (slack, electrical, goals) |

A release is named by the commit of its layout and the commit of its records; only main lands, so no tag names
it. `make handoff` builds the hand-off views from a release's routed database, and revision 2's into
`build/handoff/rev2` (`runs/handoff_views.rst`, `doc/integration.rst`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 34,000 | 34,439 without hold buffers and tree cells, 36,487 with them (643 hold buffers; 1,405 tree cells: 868 clock buffers, 512 delay cells, 25 gate copies); 24,360 synthesized, 8,585 registers, at header queue depth 3 | release 1.2 run |
| Header queue depth | 1 to 4, nearest 34,000 | 3 (depths 1 to 4 give 19,713 / 21,851 / 24,055 / 27,314 synthesized cells) | `make size-sweep`, before the last two RTL changes |
| Outline | 1.6 : 1, 45% starting utilization, at most 3,000,000 um2 | 2,358.42 x 1,474.24 um, 3,476,877 um2 (open); the cells entering placement take 27.6% of the free core, as the outline is 1.16 times the goal's core | release 1.2 run, `make check-floorplan` |
| Band budget | no cut above 70% | worst cut 70% (stretch: 588 nets on 845 tracks); none fits on the goal outline | `make budget` |
| Global-route overflow | 0 | 4 tracks at the route stage (0 in release 1.1), 5 at placement and 2 behind the clock tree, one track over on each gcell edge, which the detailed router clears (routing and DRC clean); not held | release 1.2 flow |
| Setup at ss_100C_1v60, 0.38 ns uncertainty | slack >= 0 | +0.126 ns (`evt_ready` into a heap read enable), both modes | release 1.2 run |
| Hold at ss, tt and ff, 0.05 ns uncertainty | slack >= 0 | +0.062 ns (ff), +0.135 ns (tt), +0.378 ns (ss), both modes | release 1.2 run |
| Port budgets (5.0 / 6.3 / 8.0 ns, scan 10 ns) | constrained and met | met (worst input `evt_ready`, +0.126 ns; scan inputs +0.314 to +0.676 ns at ss in the layout tool's timing with the run's parasitics); port registers within 0.22 ns of their mean at ss | release 1.2 run |
| Electrical (slew, capacitance, fanout, port buffers) | within the limits | no miss at any corner in either mode | release 1.2 run |
| Clock slew, skew and latency | within the limits | latency 4.02 ns at ss (5.20 in release 1.0), skew 0.50 ns, port registers 0.22 ns, clock-pin slew 107 ps | release 1.2 run |
| Static IR drop per rail, 5 mW added per SRAM | <= 3% | 0.154% on the worse rail (power 104.6 mW, 10.1 mW of it in the clock tree) | release 1.2 run |
| Routing, antennas, DRC, LVS | clean | clean | release 1.2 run |
| Headers per cycle | >= 0.99 | 1.0013 | bench `+test=workload`, release 1.2 run |
| Header latency | <= 8 cycles | 7 | bench `+test=latency`, release 1.2 run |
| Expiry latency | <= 3 cycles | 2 | bench `+test=latency`, release 1.2 run |
| Coverage | 90% of lines and branches | 98.05% and 98.33% | release 1.2 run |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 100% | release 1.2 run |
| Rule report: clock trunk on met3 and met4 | none below met3 | none of 898 trunk nets | `make rule-report` on the release 1.2 layout |
| Rule report: padding of 4:1 muxes and 5-input cells | none missing | none missing of 2,952 | `make rule-report`, same layout |
| Rule report: reserved met4 tracks | no block wire | none | `make rule-report`, same layout |

Revision 2 (`xcm_rev2`), from the release 1.3 run on its layout unless said otherwise:

| Target | Limit | Measured |
|---|---|---|
| Cells added, removed, moved by the ECO | at most 100, 100, 0 | 65, 11, 0 |
| Nets rerouted | at most 200 | 1,146 (open) |
| Frozen: ports, pins, pin order, outline, placement, clock tree, met5 and via4 | unchanged | unchanged, the 11 removed gates listed |
| Equivalence with the patched netlist and with the patched RTL | proved | proved |
| Setup at ss, hold at ff / tt / ss | slack >= 0 | +0.171 ns; +0.062 / +0.135 / +0.378 ns |
| Electrical, clocks, IR drop | within the limits | no miss; latency 4.02 ns, skew 0.50 ns; 0.154% |
| Global-route overflow added | none | the incremental route ended 86 tracks over the adjusted capacity on 81 gcell edges, all with free tracks (13 in the repairs' route); the detailed router closed with 0 violations |
| Routing, antennas, DRC, LVS | clean | clean |
| Supply pins on their nets (`grid`) | all | 200 of the ECO's cells and fill on no net in the run; connected since commit 0505940, and `grid` passes on the rebuilt layout |
| Bench, coverage, mutants on the patched RTL and bench | as release 1.2 | 1.0013 / 7 / 2; pass; 90% and 100% |
| Rule report, floorplan check, scan shift, four-state reset | pass | pass (scan: 8 chains, 1,278 shifts) |
| Hand-off views | rebuilt | models within 0.008 ns of flat timing; `clk` port registers 3.871 / 2.205 / 1.433 ns |

The release 1.3 run is `make signoff SIGNOFF_FLAGS=--record` at commit fffd08e from a clean checkout on 8 threads
(68 minutes: 3 for release 1.2's flow to GDS, 9 for revision 2's ECO beside release 1.2's sign-off, 22 for each
sign-off, and the post-checks). Its figures for both layouts are in `runs/signoff.csv`; release 1.2's equal the
release 1.2 run's. The RTL and testbench in `rtl/` and `tb/` are unchanged since release 1.2 (the testbench is the
specification's locked copy); revision 2's changes are the patches under `eco/rev2/`.

## Use

The sign-off command `signoff` is a required tool. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; the rest are the open tools installed with
the kit (KLayout, OpenROAD, Verilator, rumur for the models).

The test command, which CI runs on every landing, is

    bash .ci/run

It runs sign-off's lock, design, bench, coverage and mutants checks, the same lock, design and bench checks on
revision 2's patched copy (`xcm_rev2`), the patch's refusal of a bad netlist, the flow through global placement
with the band budget, the placement, floorplan and scan checks (each also on a bad input), the equivalence proof
of the placed netlist and sign-off's early checks of the placed design. On a fresh clone of commit 0505940 with an empty HOME it passed in 9.9 minutes on 6 threads, beside a sign-off run
(11 of 11 steps; revision 2's lock, design and bench took 2.2 of them).Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `budget`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stage by stage, each redone when its inputs' content changes |
| `make budget-bad` | the band budget on arrangement D at the goal outline, which must fail |
| `make signoff` | rebuilds release 1.2 to GDS and runs the whole sign-off, the rule report, the floorplan check, the scan shift simulation of the routed netlist and the four-state reset simulation, then the same for revision 2 (`make rev2-signoff`) |
| `make rev2-src`, `rev2-synth`, `rev2-patch`, `rev2-eco`, `rev2-gds` | revision 2: the patched copy of the RTL and bench (`eco/rev2/`), its synthesis, the patch, the ECO on release 1.2's routed layout and its GDS |
| `make rev2-patch-bad` | the patch on a netlist whose changed register reads a register missing from the routed netlist, which must be refused |
| `make model` | both Murphi models (outside CI) |
| `make -C tests/unit` | the unit benches of the heap, the pipeline and the front end |
| `make size-sweep` | synthesis at header queue depths 1 to 4 |
| `make handoff` | the hand-off views from the routed database and a sign-off run's parasitics (`HANDOFF_PARASITICS`), with the abstract checked against the GDS and the DEF and the models against flat timing |
| `make check-abstract-bad` | the abstract check on a copy with one pin moved, which must fail |
| `make picture` | the layout picture (`runs/layout.png` is the release 1.2 run's layout), which fails on a DEF without placed cells or macros |
| `make margins` | the measurements behind the flow's hold and slew margins, on the layout and a sign-off run's parasitics (`MARGIN_PARASITICS`) |

## Documents

- `doc/specification.rst`: the design at the logic level, the model checking and the verification plan
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet
- `doc/floorplan.rst`: outline, band budget, macro arrangement, pins, power grid and clock tree, and the west-edge
  pin order for the link layer
- `doc/integration.rst`: the hand-off views, pins, budgets, power, resets and scan as the chip sees them
- `doc/design_review.rst`: the review findings with their fixes and the tests or runs that cover them
- `runs/`: the run table and a record of every run that decided something
