# xcm: exchange context manager and timeout heap

`xcm` keeps the exchange contexts of a dual-port 4GFC host bus adapter and times out their exchanges. Four header
streams (receive and transmit on each port) feed one context pipeline, which checks every frame's sequence count
and relative offset against its exchange's context, writes the update back and returns a result. A host command
link opens, rearms, closes and aborts exchanges, whose two timers each wait in a 1,023-entry min-heap, and expiries
leave on an event link. The block is laid out flat on sky130hd with eight SRAM macros (four for the contexts, three
for the lower heap levels and one position table) at 12.55 ns (79.69 MHz).

![routed layout](runs/routed_layout.png)

**Status: not signed off.** The RTL is frozen at commit 4dddb08, and the testbench is final. The design is full
size and goes through the whole flow to GDS, but the macro arrangement leaves a global-route overflow of about
54,000 tracks that seven arrangements and placements did not remove, so the detailed routing is not clean and the
last whole sign-off run gives SIGNOFF FAIL. Every failing item stands in `signoff/pending` with its figure and
cause, and `runs/overflow_causes.rst` gives the cause of the overflow. The figures below come from the fourth whole
sign-off run (`runs/signoff_freeze.rst`, commit 924a0cb), whose layout the flow at commit c9a7da1 rebuilds
exactly, unless the table says otherwise.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 34,000 | 33,693 (24,360 synthesized) at header queue depth 3 | fourth sign-off run |
| Header queue depth | 1 to 4, nearest 34,000 | 3 (depths 1 to 4 give 19,713 / 21,851 / 24,055 / 27,314 synthesized cells) | `make size-sweep`, before the last two RTL changes |
| Outline | 1.6 : 1, 45% starting utilization | 2,146.36 x 1,340.96 um; 45.06% synthesized, 62.04% placed (88.3% with macros, as sign-off counts it) | `make check-floorplan` on the fourth run's placement |
| Setup at ss_100C_1v60, 0.38 ns uncertainty | slack >= 0 | -1.104 ns on 57 endpoints (open) | fourth sign-off run |
| Placed setup, ideal clocks | >= -0.63 ns (5% of the period) | -0.294 ns | fourth run's placement |
| Hold at ss and ff, 0.05 ns uncertainty | slack >= 0 | +0.036 ns | fourth sign-off run |
| Port budgets (5.0 / 6.3 / 8.0 ns) | constrained and met | constrained; res_data misses by 0.233 ns on 8 outputs (open); port skew passes | fourth sign-off run |
| Static IR drop per rail, 5 mW added per SRAM | <= 3% | 0.155% on the worse rail (power 104.5 mW) | fourth sign-off run |
| Headers per cycle | >= 0.99 | 1.0013 | bench `+test=workload`, fourth sign-off run |
| Header latency | <= 8 cycles | 7 | bench `+test=latency`, fourth sign-off run |
| Expiry latency | <= 3 cycles | 2 | bench `+test=latency`, fourth sign-off run |
| Coverage | 90% of lines and branches | 98.05% and 98.33% | fourth sign-off run |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 85% | fourth sign-off run |
| Rule report: clock trunk on met3 and met4 | none below met3 | 183 of 495 trunk nets below met3 (open) | `make rule-report` on the fourth run's layout |
| Rule report: padding of 4:1 muxes and 5-input cells | none missing | 0 of 2,960 missing | `make rule-report`, same layout |
| Rule report: reserved met4 tracks | no block wire | 33 nets (open) | `make rule-report`, same layout |
| Global-route overflow | 0 | 54,327 tracks (open) | fourth run's layout |
| DRC and LVS | clean | 26,461 DRC markers, 485 shorts (open) | fourth sign-off run |

Closed in the fourth run: lock, design, bench, coverage, mutants, gate-level simulation of the synthesized and the
final netlist, size, equivalence, rtl, structure, crossings, placement, macros, grid, power, ir, corners,
parasitics, clocks, sdc, constrained, exceptions and goals, and 40 of 42 slack items. The project's own floorplan
check, scan shift simulation through all eight chains and four-state reset simulation pass on the same layout.
Open: one setup group in the heap's sift step, the output budget of the result link, electrical, routing,
antennas, DRC, LVS, the global-route overflow and two of the three routing rules. The fifth run, on the flow
without the buffers beside the macro outputs, also failed the clock slew at the typical corner (186 ps against
150), so that margin depends on the routing. No ECO stage has been run on the routed database, because its routing
is far from closing. Since the RTL freeze, a change to the RTL needs a reason from a report, a review or a failing
test.

## Use

The sign-off command `signoff` is a required tool. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; the rest are the open tools installed with
the kit (KLayout, OpenROAD, Verilator, rumur for the models).

The test command, which CI runs on every landing, is

    bash .ci/run

It runs sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with the
placement, floorplan and scan checks (each also on a bad input), the equivalence proof of the placed netlist and
sign-off's early checks of the placed design, in about 7 minutes on 6 threads. Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final`, `gds` | the flow stage by stage, each redone when its inputs' content changes |
| `make signoff` | rebuilds to GDS and runs the whole sign-off, the rule report, the floorplan check, the scan shift simulation of the routed netlist and the four-state reset simulation |
| `make model` | both Murphi models (outside CI) |
| `make -C tests/unit` | the unit benches of the heap, the pipeline and the front end |
| `make size-sweep` | synthesis at header queue depths 1 to 4 |
| `make handoff` | the hand-off views from the routed database and a sign-off run's parasitics (`HANDOFF_PARASITICS`), with the abstract checked against the GDS and the DEF and the models against flat timing |
| `make check-abstract-bad` | the abstract check on a copy with one pin moved, which must fail |

## Documents

- `doc/specification.rst`: the design at the logic level, the model checking and the verification plan
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet
- `doc/floorplan.rst`: outline, macro arrangement, channel budget, pins, power grid and clock tree, and the west-edge
  pin order for the link layer
- `doc/integration.rst`: the hand-off views, pins, budgets, power, resets and scan as the chip sees them
- `doc/design_review.rst`: the review findings with their fixes and the tests or runs that cover them
- `runs/`: the run table and a record of every run that decided something
