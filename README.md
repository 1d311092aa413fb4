# xcm: exchange context manager and timeout heap

`xcm` keeps the exchange contexts of a dual-port 4GFC host bus adapter and times out their exchanges. Four header
streams (receive and transmit on each port) feed one context pipeline, which checks every frame's sequence count
and relative offset against its exchange's context, writes the update back and returns a result. A host command
link opens, rearms, closes and aborts exchanges, whose two timers each wait in a 1,023-entry min-heap, and expiries
leave on an event link. The block is laid out flat on sky130hd with eight SRAM macros (four for the contexts, three
for the lower heap levels and one position table) at 12.55 ns (79.69 MHz).

![layout of release 1.1: the eight SRAM macros, the keep-out, cell density and clock cells](runs/layout.png)

**Status: not signed off.** Release 1.1 is the layout of commit 69cfb3a. The whole sign-off run of commit f28ef8f
(the same flow, with the pending rows of this release) from a clean checkout, `make signoff`, gives SIGNOFF OPEN:
25 classes pass, and three items remain open, each in `signoff/pending` with its figure, cause and attempts:

- the die area goal: 3,476,877 um2 against 3,000,000. On the 3.0 mm2 outline no macro arrangement fits the band
  budget, so the outline grew by the smallest step that the budget admits (1.16 times the core);
- setup at ss: -0.013 ns on 3 of 17,739 endpoints, all scan inputs into SCD pins in the functional mode (10 ns of
  budget outside the block, the pin's 0.82 ns setup time and a hold delay cell behind each input); every
  register-to-register path meets setup with +0.645 ns, where release 1.0 missed by 0.434 ns in the heap's sift step;
- electrical: 2 slew misses at ss (1.023 ns against 1 ns, both on one net of the setup repair; 101 in release 1.0),
  none at tt or ff.

`make signoff` exits 0: the project's rule report passes (0 of 898 clock trunk nets below met3; 35 of 486 in
release 1.0), and so do the floorplan check, the scan shift simulation through all eight chains and the four-state
reset simulation on the same layout. Clocks (slew within 150 ps at tt, skew 0.49 ns), routing, antennas, DRC, LVS,
hold at every corner, gate-level simulation, equivalence, IR drop, coverage and mutants pass, and the route stage's
global route has no overflow.

Release 1.1 replaced the tool-built clock tree by one that the flow builds level by level from the floorplan,
repaired the slew classes ahead of routing, kept the clock trunks on met3 and met4 in both routers, and added a
repair round on the routed database that is kept only if it gains. `runs/release_1_1.rst` gives each open class's
causes and attempts, over two release runs, and `doc/design_review.rst` the review of the tree. Unless the table
says otherwise, the figures below come from the second release 1.1 run (`runs/signoff.csv`) and its post-checks.

## Releases

| Release | Layout | Records | Sign-off from a clean checkout | Release bars |
|---|---|---|---|---|
| 1.1 | commit 69cfb3a | the commit that adds this line's figures | SIGNOFF OPEN: setup -0.013 ns on 3 scan inputs, 2 slew misses, die area; `make signoff` exits 0 | SIGNOFF FAIL: 26 pass (the record among them); slack, electrical and goals fail, since the bars admit no open item |
| 1.0 | commit 4a21a73 | commit 1d1274f | SIGNOFF OPEN: setup -0.434 ns, 101 slew misses at ss, die area | SIGNOFF FAIL (slack, electrical, goals) |

A release is named by the commit of its layout and the commit of its records; only main lands, so no tag names
it. `make handoff` builds the hand-off views from a release's routed database (`runs/handoff_views.rst`,
`doc/integration.rst`; the views of release 1.1 were built again from the second run's layout and parasitics).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 34,000 | 41,990 (24,360 synthesized, 8,585 registers; 6,187 hold buffers and 512 clock delay cells behind the tree) at header queue depth 3 | second release 1.1 run |
| Header queue depth | 1 to 4, nearest 34,000 | 3 (depths 1 to 4 give 19,713 / 21,851 / 24,055 / 27,314 synthesized cells) | `make size-sweep`, before the last two RTL changes |
| Outline | 1.6 : 1, 45% starting utilization, at most 3,000,000 um2 | 2,358.42 x 1,474.24 um, 3,476,877 um2 (open); the cells entering placement take 27.6% of the free core, as the outline is 1.16 times the goal's core | second release 1.1 run, `make check-floorplan` |
| Band budget | no cut above 70% | worst cut 70% (stretch: 588 nets on 845 tracks); none fits on the goal outline | `make budget` |
| Global-route overflow | 0 | 0 at the route stage; 5 tracks at placement and 1 behind the clock tree, which later steps clear | second release 1.1 flow |
| Setup at ss_100C_1v60, 0.38 ns uncertainty | slack >= 0 | -0.013 ns on 3 scan inputs (open); +0.645 ns on register paths | second release 1.1 run |
| Hold at ss, tt and ff, 0.05 ns uncertainty | slack >= 0 | +0.210 ns (ff), +0.304 ns (tt), +0.593 ns (ss) | second release 1.1 run |
| Port budgets (5.0 / 6.3 / 8.0 ns, scan 10 ns) | constrained and met | met except the 3 scan inputs above (worst other input +0.224 ns, `evt_ready`); port registers within 0.24 ns of their mean at ss | second release 1.1 run |
| Electrical (slew, capacitance, fanout, port buffers) | within the limits | 2 slew misses at ss on one net (1.023 ns), none at tt and ff (open); capacitance, fanout and port buffers pass | second release 1.1 run |
| Clock slew, skew and latency | within the limits | latency 4.00 ns at ss (5.20 in release 1.0), skew 0.49 ns, port registers 0.24 ns, clock-pin slew 110 ps | second release 1.1 run |
| Static IR drop per rail, 5 mW added per SRAM | <= 3% | 0.154% on the worse rail (power 105.2 mW, 10.1 mW of it in the clock tree) | second release 1.1 run |
| Routing, antennas, DRC, LVS | clean | clean | second release 1.1 run |
| Headers per cycle | >= 0.99 | 1.0013 | bench `+test=workload`, second release 1.1 run |
| Header latency | <= 8 cycles | 7 | bench `+test=latency`, second release 1.1 run |
| Expiry latency | <= 3 cycles | 2 | bench `+test=latency`, second release 1.1 run |
| Coverage | 90% of lines and branches | 98.05% and 98.33% | second release 1.1 run |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 100% | second release 1.1 run |
| Rule report: clock trunk on met3 and met4 | none below met3 | none of 898 trunk nets | `make rule-report` on the second release 1.1 layout |
| Rule report: padding of 4:1 muxes and 5-input cells | none missing | none missing of 2,952 | `make rule-report`, same layout |
| Rule report: reserved met4 tracks | no block wire | none | `make rule-report`, same layout |

The second release 1.1 run is `make signoff` at commit f28ef8f from a clean checkout (23 minutes on 8 threads);
its figures are in `runs/signoff.csv`. The RTL is unchanged since its freeze at commit 4dddb08; release 1.1 changed the testbench,
the specification's verification cases, the flow and the documents.

## Use

The sign-off command `signoff` is a required tool. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; the rest are the open tools installed with
the kit (KLayout, OpenROAD, Verilator, rumur for the models).

The test command, which CI runs on every landing, is

    bash .ci/run

It runs sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with the
band budget, the placement, floorplan and scan checks (each also on a bad input), the equivalence proof of the
placed netlist and sign-off's early checks of the placed design. On a fresh clone of commit f28ef8f, the
release's, with an empty HOME it passed in 6.8 minutes on 6 threads. Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `budget`, `pdn`, `place`, `cts`, `route`, `eco`, `final`, `gds` | the flow stage by stage, each redone when its inputs' content changes |
| `make budget-bad` | the band budget on arrangement D at the goal outline, which must fail |
| `make signoff` | rebuilds to GDS and runs the whole sign-off, the rule report, the floorplan check, the scan shift simulation of the routed netlist and the four-state reset simulation |
| `make model` | both Murphi models (outside CI) |
| `make -C tests/unit` | the unit benches of the heap, the pipeline and the front end |
| `make size-sweep` | synthesis at header queue depths 1 to 4 |
| `make handoff` | the hand-off views from the routed database and a sign-off run's parasitics (`HANDOFF_PARASITICS`), with the abstract checked against the GDS and the DEF and the models against flat timing |
| `make check-abstract-bad` | the abstract check on a copy with one pin moved, which must fail |
| `make picture` | the layout picture (`runs/layout.png` is the second release 1.1 run's layout), which fails on a DEF without placed cells or macros |

## Documents

- `doc/specification.rst`: the design at the logic level, the model checking and the verification plan
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet
- `doc/floorplan.rst`: outline, band budget, macro arrangement, pins, power grid and clock tree, and the west-edge
  pin order for the link layer
- `doc/integration.rst`: the hand-off views, pins, budgets, power, resets and scan as the chip sees them
- `doc/design_review.rst`: the review findings with their fixes and the tests or runs that cover them
- `runs/`: the run table and a record of every run that decided something
