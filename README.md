# xcm: exchange context manager and timeout heap

`xcm` keeps the exchange contexts of a dual-port 4GFC host bus adapter and times out their exchanges. Four header
streams (receive and transmit on each port) feed one context pipeline, which checks every frame's sequence count
and relative offset against its exchange's context, writes the update back and returns a result. A host command
link opens, rearms, closes and aborts exchanges, whose two timers each wait in a 1,023-entry min-heap, and expiries
leave on an event link. The block is laid out flat on sky130hd with eight SRAM macros (four for the contexts, three
for the lower heap levels and one position table) at 12.55 ns (79.69 MHz).

![routed layout](runs/routed_layout.png)

**Status: not signed off.** The design is full size and goes through the whole flow to GDS, but the macro
arrangement leaves a global-route overflow that three further arrangements did not remove, so the detailed routing
is not clean, and the last whole sign-off run gives SIGNOFF FAIL. Every failing item stands in `signoff/pending`
with its figure and cause. The figures below come from commit 14b8396 and the third whole sign-off run
(`runs/signoff_grid.rst`) unless the table says otherwise.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed cells | about 34,000 | 33,328 (24,277 synthesized) at header queue depth 3 | third sign-off run |
| Header queue depth | 1 to 4, nearest 34,000 | 3 (depths 1 to 4 give 19,713 / 21,851 / 24,055 / 27,314 synthesized cells) | size sweep, `make size-sweep` |
| Outline | 1.6 : 1, 45% starting utilization | 2,144.06 x 1,340.96 um; 45.1% synthesized, 61.9% placed (87.6% with macros, as sign-off counts it) | `make check-floorplan` on the third run's placement |
| Setup at ss_100C_1v60, 0.38 ns uncertainty | slack >= 0 | -1.242 ns on 84 endpoints (open) | third sign-off run |
| Placed setup, ideal clocks | >= -0.63 ns (5% of the period) | -0.325 ns | third run's placement |
| Hold at ss and ff, 0.05 ns uncertainty | slack >= 0 | +0.017 ns | third sign-off run |
| Port budgets (5.0 / 6.3 / 8.0 ns) | constrained and met | constrained; port skew passes | third sign-off run |
| Static IR drop per rail, 5 mW added per SRAM | <= 3% | 0.149% vccd1, 0.155% vssd1 (power 105.4 mW) | third sign-off run |
| Headers per cycle | >= 0.99 | 1.0013 | bench `+test=workload`, third sign-off run and the same check |
| Header latency | <= 8 cycles | 7 | bench `+test=latency`, sign-off bench check at commit of the nine-run testbench |
| Expiry latency | <= 3 cycles | 2 | bench `+test=latency`, same check |
| Rule report: clock trunk on met3 and met4 | none below met3 | 238 of 586 trunk nets below met3 (open) | `make rule-report`, third run |
| Rule report: padding of 4:1 muxes and 5-input cells | none missing | 0 of 3,026 missing | `make rule-report`, third run |
| Rule report: reserved met4 tracks | no block wire | 79 nets (open) | `make rule-report`, third run |
| Global-route overflow | 0 | 55,239 tracks (open, four arrangements tried) | third run |
| DRC and LVS | clean | 26,331 DRC markers, 450 shorts (open) | third sign-off run |

Closed in the third run: lock, design, size, equivalence, rtl, crossings, placement, macros, grid, power, ir,
corners, parasitics, clocks, sdc, constrained and exceptions, and 41 of 42 slack items. The project's own floorplan
check, scan shift simulation and four-state reset simulation pass. The testbench's nine runs pass on the RTL
(sign-off's bench check, run after the third whole run on the final testbench). Open: coverage and mutants (see
`signoff/pending` for their figures), gate-level runs of the final testbench, one setup group, electrical, routing,
antennas, DRC, LVS and the two routing rules. The RTL is not declared frozen, because coverage and mutants still
call for better tests and the open setup group for a change to the sift step.

## Use

The sign-off command `signoff` is a required tool. The synthesis, layout, simulation and equivalence tools, their
versions and which one runs each step are listed in `tools/README.rst`; the rest are the open tools installed with
the kit (KLayout, OpenROAD, Verilator, rumur for the models).

The test command, which CI runs on every landing, is

    bash .ci/run

It runs sign-off's lock, design, bench and mutants checks, the flow through global placement with the placement,
floorplan and scan checks (each also on a bad input), the equivalence proof of the placed netlist and sign-off's
early checks of the placed design. Other targets:

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final`, `gds` | the flow stage by stage, each redone when its inputs' content changes |
| `make signoff` | rebuilds to GDS and runs the whole sign-off, the rule report, the floorplan check, the scan shift simulation of the routed netlist and the four-state reset simulation |
| `make model` | both Murphi models (outside CI) |
| `make -C tests/unit` | the unit benches of the heap, the pipeline and the front end |
| `make size-sweep` | synthesis at header queue depths 1 to 4 |

## Documents

- `doc/specification.rst`: the design at the logic level, the model checking and the verification plan
- `doc/interface.rst`: ports, formats, registers and the outcome wherever requests meet
- `doc/floorplan.rst`: outline, macro arrangement, channel budget, pins, power grid and clock tree, and the west-edge
  pin order for the link layer
- `doc/design_review.rst`: the review findings with their fixes and the tests or runs that cover them
- `runs/`: the run table and a record of every run that decided something
