# xcm: exchange context manager and timeout heap

`xcm` keeps the exchange contexts of a dual-port 4GFC host bus adapter and times out their exchanges. Four header
streams (receive and transmit on each port) feed one context pipeline, which checks every frame's sequence count
and relative offset against its exchange's context, writes the update back and returns a result. A host command
link opens, rearms, closes and aborts exchanges, whose two timers each wait in a 1,023-entry min-heap, and expiries
leave on an event link. The block is laid out flat on sky130hd with eight SRAM macros (four for the contexts, three
for the lower heap levels and one position table) at 12.55 ns (79.69 MHz).

![layout of release 1.1: the eight SRAM macros, the keep-out, cell density and clock cells](runs/layout.png)

**Status: not signed off.** Release 1.1 is the layout of commit 884722d. The whole sign-off run of commit b89d0a2
(the same flow, with the pending rows of this release) from a clean checkout, `make signoff`, gives SIGNOFF OPEN:
24 classes pass, and four items remain open, each in `signoff/pending` with its figure, cause and attempts:

- the die area goal: 3,476,877 um2 against 3,000,000. On the 3.0 mm2 outline no macro arrangement fits the band
  budget, so the outline grew by the smallest step that the budget admits (1.16 times the core);
- setup at ss: -0.069 ns on 3 of 17,739 endpoints, all scan inputs in the functional mode (10 ns of budget outside
  the block, and a 1 ns hold delay cell behind each input); every register-to-register path meets setup with
  +0.287 ns, where release 1.0 missed by 0.434 ns in the heap's sift step;
- electrical: 2 slew misses at ss (1.018 ns at most against 1 ns; 101 in release 1.0), none at tt or ff, and one
  input port (`apb_pwdata[11]`) whose buffer the tree stage's setup repair took out;
- clocks: 299 ps of clock slew at tt at two capture registers of position, against 150 ps.

The project's own rule report still finds 31 of 888 clock trunk nets with wire below met3 beyond pin access (35 of
486 in release 1.0), so `make signoff` ends in failure at its rule report, and the route stage's global route
overflows by 2 tracks, which the detailed route clears. The floorplan check, the scan shift simulation through all
eight chains and the four-state reset simulation pass on the same layout. Routing, antennas, DRC, LVS, hold at
every corner, gate-level simulation, equivalence, IR drop, coverage and mutants pass.

Release 1.1 replaced the tool-built clock tree by one that the flow builds level by level from the floorplan,
repaired the slew classes ahead of routing, and added a repair round on the routed database that is kept only if it
gains. `runs/release_1_1.rst` gives each open class's causes and attempts, and `doc/design_review.rst` the review of
the tree. Unless the table says otherwise, the figures below come from the release 1.1 run (`runs/signoff.csv`)
and its post-checks.

## Releases

| Release | Layout | Records | Sign-off from a clean checkout | Release bars |
|---|---|---|---|---|
| 1.1 | commit 884722d | the commit that adds this line's figures | SIGNOFF OPEN: setup -0.069 ns on 3 scan inputs, 2 slew misses and one port buffer, clock slew at tt on 2 registers, die area | SIGNOFF FAIL: 25 pass (the record among them); slack, clocks, electrical and goals fail, since the bars admit no open item |
| 1.0 | commit 4a21a73 | commit 1d1274f | SIGNOFF OPEN: setup -0.434 ns, 101 slew misses at ss, die area | SIGNOFF FAIL (slack, electrical, goals) |

A release is named by the commit of its layout and the commit of its records; only main lands, so no tag names
it. `make handoff` builds the hand-off views from a release's routed database (`runs/handoff_views.rst`,
`doc/integration.rst`, both still of release 1.0).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 34,000 | 41,722 (24,360 synthesized, 8,585 registers; 6,182 hold buffers and 504 clock delay cells behind the tree) at header queue depth 3 | release 1.1 run |
| Header queue depth | 1 to 4, nearest 34,000 | 3 (depths 1 to 4 give 19,713 / 21,851 / 24,055 / 27,314 synthesized cells) | `make size-sweep`, before the last two RTL changes |
| Outline | 1.6 : 1, 45% starting utilization, at most 3,000,000 um2 | 2,358.42 x 1,474.24 um, 3,476,877 um2 (open); the cells entering placement take 27.6% of the free core, as the outline is 1.16 times the goal's core | release 1.1 run, `make check-floorplan` |
| Band budget | no cut above 70% | worst cut 70% (stretch: 588 nets on 845 tracks); none fits on the goal outline | `make budget` |
| Global-route overflow | 0 | 5 tracks at placement, 0 behind the clock tree, 2 at the route stage (open); the detailed route leaves no violation | release 1.1 flow |
| Setup at ss_100C_1v60, 0.38 ns uncertainty | slack >= 0 | -0.069 ns on 3 scan inputs (open); +0.287 ns on register paths | release 1.1 run |
| Hold at ss, tt and ff, 0.05 ns uncertainty | slack >= 0 | +0.201 ns (ff), +0.320 ns (tt), +0.683 ns (ss) | release 1.1 run |
| Port budgets (5.0 / 6.3 / 8.0 ns, scan 10 ns) | constrained and met | met except the 3 scan inputs above; port registers within 0.42 ns of their mean at ss | release 1.1 run |
| Electrical (slew, capacitance, fanout, port buffers) | within the limits | 2 slew misses at ss, none at tt and ff, 1 port without a buffer (open); capacitance and fanout pass | release 1.1 run |
| Clock slew, skew and latency | within the limits | latency 4.10 ns at ss (5.20 in release 1.0), skew 0.92 ns, port registers 0.42 ns; slew 299 ps at tt on 2 registers (open) | release 1.1 run |
| Static IR drop per rail, 5 mW added per SRAM | <= 3% | 0.154% on the worse rail (power 105.5 mW, 10.2 mW of it in the clock tree) | release 1.1 run |
| Routing, antennas, DRC, LVS | clean | clean | release 1.1 run |
| Headers per cycle | >= 0.99 | 1.0013 | bench `+test=workload`, release 1.1 run |
| Header latency | <= 8 cycles | 7 | bench `+test=latency`, release 1.1 run |
| Expiry latency | <= 3 cycles | 2 | bench `+test=latency`, release 1.1 run |
| Coverage | 90% of lines and branches | 98.05% and 98.33% | release 1.1 run |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 100% | release 1.1 run |
| Rule report: clock trunk on met3 and met4 | none below met3 | 31 of 888 trunk nets keep wire below met3 beyond pin access (open) | `make rule-report` on the release 1.1 layout |
| Rule report: padding of 4:1 muxes and 5-input cells | none missing | none missing of 2,955 | `make rule-report`, same layout |
| Rule report: reserved met4 tracks | no block wire | none | `make rule-report`, same layout |

The release 1.1 run is `make signoff` at commit b89d0a2 from a clean checkout; its figures are in
`runs/signoff.csv`. The RTL is unchanged since its freeze at commit 4dddb08; release 1.1 changed the testbench,
the specification's verification cases, the flow and the documents.

## Use

The sign-off command `signoff` is a required tool. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; the rest are the open tools installed with
the kit (KLayout, OpenROAD, Verilator, rumur for the models).

The test command, which CI runs on every landing, is

    bash .ci/run

It runs sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with the
band budget, the placement, floorplan and scan checks (each also on a bad input), the equivalence proof of the
placed netlist and sign-off's early checks of the placed design. On a fresh clone of commit 03dd421, whose
flow through placement is the release's, with an empty HOME it passed in 6.4 minutes on 6 threads. Other targets:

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
| `make picture` | the layout picture (`runs/layout.png` is the release 1.1 layout's), which fails on a DEF without placed cells or macros |

## Documents

- `doc/specification.rst`: the design at the logic level, the model checking and the verification plan
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet
- `doc/floorplan.rst`: outline, band budget, macro arrangement, pins, power grid and clock tree, and the west-edge
  pin order for the link layer
- `doc/integration.rst`: the hand-off views, pins, budgets, power, resets and scan as the chip sees them
- `doc/design_review.rst`: the review findings with their fixes and the tests or runs that cover them
- `runs/`: the run table and a record of every run that decided something
