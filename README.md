# xcm: exchange context manager and timeout heap

`xcm` keeps the exchange contexts of a dual-port 4GFC host bus adapter and times out their exchanges. Four header
streams (receive and transmit on each port) feed one context pipeline, which checks every frame's sequence count
and relative offset against its exchange's context, writes the update back and returns a result. A host command
link opens, rearms, closes and aborts exchanges, whose two timers each wait in a 1,023-entry min-heap, and expiries
leave on an event link. The block is laid out flat on sky130hd with eight SRAM macros (four for the contexts, three
for the lower heap levels and one position table) at 12.55 ns (79.69 MHz).

![routed layout](runs/routed_layout.png)

**Status: not signed off.** The whole sign-off run on the final layout (`make signoff` from a clean checkout at
commit 4a21a73) gives SIGNOFF OPEN: 25 classes pass, and three items remain open, each listed in `signoff/pending`
with its figure and cause:

- the die area goal: 3,476,877 um2 against 3,000,000. On the 3.0 mm2 outline no macro arrangement fits the band
  budget, and the best leaves 34,661 tracks of global-route overflow, so the outline grew by the smallest step that
  the budget admits (1.16 times the core), keeping the aspect ratio, the keep-out and the pin sides;
- setup at ss_100C_1v60: -0.434 ns on 16 of 17,714 endpoints, in the heap's sift step;
- electrical: 101 slew misses at ss (2.43 ns at most), 21 at tt and 11 at ff, on long routed nets.

Two of the project's own checks stay open as well: 35 of 486 clock trunk nets keep wire below met3 beyond pin
access, and the global route before the detailed route overflows by 9 tracks, so `make signoff` ends in failure at
its rule report. Routing, antennas, DRC and LVS are clean, hold passes at every corner, and the port budgets,
clocks and IR drop pass. The ECO stage runs no repair round, because its reroutes made setup worse in each of four trials
(`runs/closure.rst`). The RTL is frozen at commit 4dddb08, and the testbench is final. Unless the table says
otherwise, the figures below come from that whole run (`runs/signoff.csv`) and its post-checks.

## Release 1.0

Release 1.0 is the design as laid out at commit 4a21a73, with the records and documents of the commit that tags it
`v1.0`. The release run, `signoff run signoff/xcm.toml --release` on that layout from the clean checkout, gives
SIGNOFF FAIL: 26 classes pass, the record among them, and slack, electrical and goals fail, because a release admits
no open item and those three are open. `make handoff` built every hand-off view from the same routed database
(`runs/handoff_views.rst`, `doc/integration.rst`).

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 34,000 | 35,900 (24,360 synthesized, 8,585 registers) at header queue depth 3 | seventh sign-off run |
| Header queue depth | 1 to 4, nearest 34,000 | 3 (depths 1 to 4 give 19,713 / 21,851 / 24,055 / 27,314 synthesized cells) | `make size-sweep`, before the last two RTL changes |
| Outline | 1.6 : 1, 45% starting utilization, at most 3,000,000 um2 | 2,358.42 x 1,474.24 um, 3,476,877 um2 (open); the cells entering placement take 27.6% of the free core, as the outline is 1.16 times the goal's core | seventh sign-off run, `make check-floorplan` |
| Band budget | no cut above 70% | worst cut 70% (stretch: 588 nets on 845 tracks); none fits on the goal outline | `make budget`, seventh run |
| Global-route overflow | 0 | 2,022 tracks at placement, 12 behind the clock tree, 9 at the route stage (open); the detailed route leaves no violation | seventh run's flow |
| Setup at ss_100C_1v60, 0.38 ns uncertainty | slack >= 0 | -0.434 ns on 16 endpoints (open) | seventh sign-off run |
| Hold at ss, tt and ff, 0.05 ns uncertainty | slack >= 0 | +0.036 ns (ff), +0.084 ns (tt) | seventh sign-off run |
| Port budgets (5.0 / 6.3 / 8.0 ns) | constrained and met | met; port skew passes | seventh sign-off run |
| Electrical (slew, capacitance, fanout) | within the limits | 101 / 21 / 11 slew misses at ss / tt / ff (open); capacitance and fanout pass | seventh sign-off run |
| Clock slew, skew and latency | within the limits | pass; latency 5.20 ns at ss, skew 0.48 ns over all registers (0.26 ns at the port registers), slew 122 ps at tt | seventh sign-off run |
| Static IR drop per rail, 5 mW added per SRAM | <= 3% | 0.154% on the worse rail (power 104.6 mW) | seventh sign-off run |
| Routing, antennas, DRC, LVS | clean | clean | seventh sign-off run |
| Headers per cycle | >= 0.99 | 1.0013 | bench `+test=workload`, seventh sign-off run |
| Header latency | <= 8 cycles | 7 | bench `+test=latency`, seventh sign-off run |
| Expiry latency | <= 3 cycles | 2 | bench `+test=latency`, seventh sign-off run |
| Coverage | 90% of lines and branches | 98.05% and 98.33% | seventh sign-off run |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% and 85% | seventh sign-off run |
| Rule report: clock trunk on met3 and met4 | none below met3 | 35 of 486 trunk nets keep wire below met3 beyond pin access (open) | `make rule-report` on the final layout |
| Rule report: padding of 4:1 muxes and 5-input cells | none missing | 0 of 2,951 missing | `make rule-report`, same layout |
| Rule report: reserved met4 tracks | no block wire | none | `make rule-report`, same layout |

The project's own floorplan check, scan shift simulation through all eight chains and four-state reset simulation
pass on the same layout. Since the RTL freeze, a change to the RTL needs a reason from a report, a review or a
failing test; none was made.

## Use

The sign-off command `signoff` is a required tool. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; the rest are the open tools installed with
the kit (KLayout, OpenROAD, Verilator, rumur for the models).

The test command, which CI runs on every landing, is

    bash .ci/run

It runs sign-off's lock, design, bench, coverage and mutants checks, the flow through global placement with the
band budget, the placement, floorplan and scan checks (each also on a bad input), the equivalence proof of the
placed netlist and sign-off's early checks of the placed design. On a fresh clone of commit 4a21a73 with an empty
HOME it passed in 7 minutes on 6 threads. Other targets:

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

## Documents

- `doc/specification.rst`: the design at the logic level, the model checking and the verification plan
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet
- `doc/floorplan.rst`: outline, band budget, macro arrangement, pins, power grid and clock tree, and the west-edge
  pin order for the link layer
- `doc/integration.rst`: the hand-off views, pins, budgets, power, resets and scan as the chip sees them
- `doc/design_review.rst`: the review findings with their fixes and the tests or runs that cover them
- `runs/`: the run table and a record of every run that decided something
