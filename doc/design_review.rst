Design review
=============

The plan was reviewed nine times, each time by a reviewer or reviewers who had only the requirements and the plan
and who worked concrete cases through it. The first review took the first plan. The second took the plan as changed
for the heap search, the timebase hold, the deadline in events and results, the order of equal deadlines, the
two-cycle sift step, the two-entry write history and the header queue depth. The third took the Floorplan section
as amended after the first layout overflowed: the outline on the cells that enter placement, the band budget and
the fallback outline. The fourth took the built clock tree and the closure changes of release 1.1. Release 1.2
changed neither the tree nor the scan chain order, so no review of the plan was held for it; the findings from
reading release 1.1's reports are listed as M1 to M4. The fifth took revision 2, the held context error log. The
sixth took release 2.0: revision 2 in the RTL, spare cells, scan chains ordered by clock leaf and the metal-only
change that is to follow. The seventh took the release 2.0 plan as changed while it was built (the held outline,
the spare groups' content, count and placement, the spare flip-flops' reset, the details of the leaf order and the
antenna reroute), with the release run's figures. Cases raised while the plan was read, outside those reviews, are
listed in a last table. Bench runs are named by their ``+test`` value, and the cases P1 to P4, E1 to E10 and H1 are
those of the specification's Verification section, but in the review of revision 2, where E1 to E4 are that
review's findings. S1 to S4 of the review of release 2.0 and B1 to B7 of the review of release 2.0 as built are
those reviews' findings, not the cases of the last table. The eighth review took revision 3 and release 2.1, and
its findings M1 to M5 are listed under their own heading. The ninth took the heap's handling of upset words, with
findings D1 to D8.

First plan
----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A close waits in the heap operation queue while its timer becomes due; the expiry is taken between
       operations and its event follows the close's result and the next open's
     - serious
     - The root's timer is compared with the deletes in the queue and in the C and W stages before an expiry, and a
       match is popped with no event; a result names an event of a deleted timer that was on the link
     - ``meet`` (E1, E2), message model
   * - R2
     - A backlog of equal deadlines and an open with the largest class break serial comparison
     - serious
     - A class is at most 2^18 - 1 ticks, and the timebase stops while the root or the waiting event is 2^17 ticks
       overdue
     - ``stall`` (E4), heap unit bench, message model
   * - R3
     - A removed timer keeps its armed bit, and deleting the last slot re-arms a timer
     - serious
     - Every pop and delete writes the removed timer's position as unarmed; a delete of the last slot only shrinks
       the heap; a delete checks the timer ID at the position
     - ``heap``, heap unit bench
   * - R4
     - A double-bit context error strands the exchange
     - serious
     - An abort frees the context with fresh check bits and deletes both timers; injection registers raise the
       errors through APB
     - ``ecc``, pipe unit bench
   * - R5
     - ID 511 accepted on the command link overfills the heap
     - serious
     - ID 511 and every ID above 510 give ``ERR_ID`` on both links; context 511 is swept as reserved
     - ``full``
   * - R6
     - Codeword 0 has no room for the state
     - minor
     - The state moves to codeword 1, and both codewords are written on every update
     - context layout in the Interface document; ``random``
   * - R7
     - A read that a younger update overrides raises false ECC errors
     - minor
     - An overridden read drops its flags, error result and log
     - ``workload`` (logs stay zero), P1, pipe unit bench
   * - R8
     - Three stacked macro rows leave too little channel for the nets that cross them
     - serious
     - Channels carry wires, capture registers and buffers only; a channel budget by cut; four arrangements judged
       at global route. The overflow stayed (50,670 at the best), and the fix was replaced by the amended floorplan's
       (F1 to F4 below)
     - runs: first placement and arrangements B, C and D; then as F1
   * - R9
     - The heap does not fit the north-east pocket
     - serious
     - The heap region was enlarged; in arrangement D the heap sits beside and under the keep-out among its own
       macros
     - density maps of arrangements B, C and D
   * - R10
     - Utilization had no fixed definition
     - serious
     - The plan's definition is kept and measured by the project's floorplan check, with sign-off's figure beside it
     - ``make check-floorplan`` and ``make check-floorplan-bad``
   * - R11
     - The heap operation queue accepts more commands than it holds
     - serious
     - A credit of two is taken at each command's grant and returned as its operations leave the queue, or at W for
       the operations that it did not push
     - P4, ``random``, pipeline model
   * - R12
     - The cell ceiling and the SRAM power read differently from the plan
     - minor
     - None. The ceiling is twice the planned count on purpose, and the added 5 mW per SRAM is margin
     - size sweep, first sign-off run

Changed plan
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - An upset heap word carries another timer's ID; the delete's search finds nothing, and the word later fires
       as the other timer
     - serious
     - A word that fails its parity check is never compared, moved or written again. It is removed when a sift,
       the take of the last entry or a rebuild first reads it, and its timer is lost without an event, logged with
       its slot. When a delete's search finds nothing, an upset word in the slot that a good position names is
       removed, and a good word of another timer there stays. An upset word never reaches the register levels,
       since an entry rises only through a sift that reads it
     - E3 (``heap``), U1 to U4 (upset bench), the heap unit bench
   * - C2
     - An open that arms fewer than two timers leaks heap credits until no command is granted
     - serious
     - Already handled: the credits that a command does not use are returned at its W stage
     - ``random``, pipeline model
   * - C3
     - Two expiries of one timer carry the same deadline with a class of 0, or after an event waited a full turn of
       the timebase, so the deadline does not name the event
     - serious
     - A class is at least 1 tick, and the timebase also stops while the waiting event is 2^17 ticks overdue
     - E6, E8 (``stall``, ``meet``), message model
   * - C4
     - An event of a newly armed timer is accepted before the result of the command that armed it
     - serious
     - An expiry waits while an open or rearm result of its exchange waits in the result queue
     - E5 (``meet``), message model
   * - C5
     - The result flag is not defined for an event accepted on the edge at which the result is written
     - minor
     - The flag is defined by ``evt_valid`` in the cycle before that edge
     - E2, E8 (``meet``)
   * - C6
     - A rearm that corrects a single-bit error does not write it back
     - minor
     - Already handled: every operation that corrects an error writes the context back; the Interface document now
       says so
     - ``ecc``, pipe unit bench
   * - C7
     - An operation granted within five cycles of an injected write takes the forwarded clean update
     - minor
     - Stated in the Interface document as the outcome of requests that meet
     - ``ecc``
   * - C8
     - Equal deadlines do not leave in timer ID order across inserts made at different times
     - minor
     - The rule is stated for timers that wait in the heap together
     - E7 (``heap``)
   * - C9
     - A double flip in a position half-word goes unseen, and a stale timer can fire
     - minor
     - None. Position words carry parity only; a double upset in one half-word is outside the error model
     - none
   * - C10
     - No result queue depth is given, and one header per cycle needs eight entries
     - minor
     - The specification gives eight entries and the grant rule that counts them
     - ``workload``, P3

Amended floorplan
-----------------

R8's fix is replaced by this review's: the outline may grow, but only as a listed miss, after the arrangements that
the band budget admits at the goal outline have been laid out and judged at global route.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The cut through the stretch where three macro rows overlap is at or over 70% in most arrangements: its
       108 um of bands give about 474 met1 and met3 tracks, or 332 nets at 70%, against about 318 nets with the
       contexts in the stretch and the logic east of it, about 409 with the pipeline west of it, and about 375 once a
       heap or position macro stands in it
     - serious
     - The stretch cut is the budget's first check, and the arrangement is chosen with the budget's levers: what
       crosses the stretch, which macros stand in it and which way they face, unused ports, and rows in the
       stretch's bands
     - ``make budget`` before every placement, ``make budget-bad``, runs: arrangements (budget table and global
       route of each arrangement tried)
   * - F2
     - A band of 17.2 um beside a 3 um halo leaves five rows (13.6 um) between two halos, under the 14 um below
       which the tap insertion drops a row piece, so the planned band height gave no tapped rows
     - moderate
     - A band holds no rows or at least six tapped rows (19.32 um against the core edge, 22.32 um between macro rows,
       macro edges on the row grid); channels beside a macro narrower than 70 um hold no rows, and a row piece left
       without a tap is removed
     - ``make check-floorplan`` (every row piece holds taps, no row in a narrow channel), ``check-floorplan-bad``
   * - F3
     - The heavy-edge pins are on met4, and whatever a macro's x offset, at least 11 of its 107 north and south pins
       lie within 0.3 um of a reserved track
     - moderate
     - Each macro takes the x offset, within one reserved-track period, that leaves the fewest connected pins on or
       beside a reserved track; the reserved tracks are routing obstructions from the floorplan on, and stop
       1.2 um short of a macro edge only where a connected pin beside them needs a met4 stub, since the macro closes
       met3 within 0.3 um of its edge and so met3 cannot reach those pins
     - ``make rule-report`` on the routed database (no block wire on a reserved track outside the macros' 1.5 um pin
       access), the floorplan log's count of pin accesses left open
   * - F4
     - The plan gave the wrong reason for the third macro row: two rows of 2,180 um hold 4,359 um of macro length
       without any keep-out, less than the 5,058 um needed, and it is the keep-out that forces the stretch to lie
       between the header pins and the east pins
     - minor
     - Figure and reason corrected in the plan and in the Floorplan document
     - none beyond the band budget

Review of release 1.0
---------------------

Release 1.0 was rebuilt from a clean checkout and its sign-off reports and flow logs were read path by path.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The worst setup path (``read_pair[5]`` to ``odd_read[8]``, -0.434 ns) left the heap's region for the corner
       east of heap9 and came back: a third of the register levels stood there, 900 um from the read registers
     - serious
     - A fence for the register levels was tried and taken out (it cost the heap's macro paths 1.1 ns); the
       placement repairs and the built tree brought every register path to +0.287 ns in the first release 1.1 run
       and +0.645 ns in the second; the three scan inputs left at -0.013 ns met setup in release 1.2 (M2)
     - second release 1.1 run (setup at ss), trials in the release 1.1 record, release 1.2 run
   * - L2
     - The tool-built tree passed up to 13 stages (5.4 ns at ss), several of them repeaters driving a few fF, and
       clocked the gates 1.4 ns before their registers
     - serious
     - The flow builds the tree level by level from the floorplan (Floorplan document, Clock tree): six stages,
       4.00 ns at ss; the 299 ps of clock slew at tt on two registers of the first release 1.1 run are gone
       since leaves are also bounded in span (110 ps at most)
     - second release 1.1 run (clocks), tree report of the flow
   * - L3
     - The slew misses came from nets that no repair saw: test_mode under case analysis, a tie cell with 25 loads,
       and the long nets that the setup repair made after the last slew repair
     - serious
     - Static inputs freed during every slew repair, a tie cell beside each load, slew repair with margin and a
       longest wire ahead of the setup repair, and ECO rounds on the failing nets that count the static nets and
       keep a margin; the 2 misses left on one net in release 1.1, which the rounds' extraction read 17% light, are
       gone in release 1.2 with a margin of 15% measured net by net (M3)
     - second release 1.1 run (electrical), class table in the release 1.1 record
   * - L4
     - 35 clock trunks were pushed below met3 by the antenna and detour rounds that ran after the trunks' own route
     - moderate
     - The regions are compact and gates are copied so that no gated clock runs along the channel east of heap8
       (31 of 888 remained); the trunks then got met3-met4 as their own layer range in both routers and the
       separate trunk pass went: none of 898 remains
     - rule report on the layout of the second release 1.1 run
   * - L5
     - Each ECO trial rerouted widely and put hundreds of hold buffers on a few endpoints
     - moderate
     - A round changes only the failing nets, locks every other cell, routes only the changed nets and is kept
       only if it gains; it repairs hold only where an end misses its margin, with the layout tool's padding of ends
       that meet it narrowly turned off (one trial round put in 940 buffers without misses; ``tools/README.rst``)
     - ECO log of the release 1.1 flow (two rounds kept in the second run)
   * - L6
     - Six mutants survived, two of them in the control logic
     - moderate
     - Cases E11, S1 and R2 kill the three control survivors; the specification says why the other three cannot
       be told apart at the ports
     - release 1.1 run (mutants)
   * - L7
     - The README named a release by a tag that is not in the repository, and the layout picture was a flat fill
       of routing shapes
     - minor
     - Releases are named by their commits; ``make picture`` draws the macros, the keep-out, cell density and
       clock cells
     - README, ``runs/layout.png``

Review of release 1.1
---------------------

Release 1.1 was read path by path from its sign-off reports and flow logs; the findings went into release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - Hold was bought with area: 6,187 hold buffers (15% of the placed cells), 96% of them on scan shift links,
       most within one clock leaf, because the tree stage repaired hold with a flat 0.25 ns margin
     - serious
     - The margin is the largest loss of hold slack between the tree's placement estimate and sign-off's extraction
       measured on release 1.1 (0.11 ns), and the ECO rounds repair what still misses on the routed layout
     - release 1.2 run: 643 hold buffers (6,188 in release 1.1), hold +0.062 ns at ff;
       ``make margins``; trials a to c in the release 1.2 record
   * - M2
     - Three scan inputs missed setup by 0.013 ns: each passed a hold delay cell (0.47 ns at ss) into an SCD pin
       whose setup time is 0.82 ns, and the first register of its chain was clocked 0.50 ns before the mean
     - moderate
     - The delay cell came from the flat hold margin; at 0.11 ns no scan input gets one
     - release 1.2 run: setup met at ss (+0.126 ns); scan inputs +0.314 to +0.676 ns
   * - M3
     - The last slew miss was a detour (630 um of span, 2,249 um of route), and the ECO rounds read an extraction
       that gives up to 17% less capacitance on long nets with a 5% margin
     - moderate
     - The ECO rounds keep 15% of the slew limit in hand, from a net-by-net comparison of the two extractions (the
       largest ratio on nets routed over 900 um, 1.169), and hold the longest-wire rule on the routed length
     - release 1.2 run: no slew miss at any corner. Enforcing the rule by repair lost 1.1 to
       3.1 ns of setup in trials a, d, e and f, so it is a bar for the rounds (no round may leave more nets routed
       over 900 um; 312 remain)
   * - M4
     - The plan and the README gave about 34,000 placed cells where the design synthesizes to 24,360 at header
       queue depth 3
     - minor
     - The specification and the README state the planned size from a named run, with and without hold and tree
       cells
     - specification (Size), README

Clock tree and closure changes
------------------------------

The plan of the built clock tree, the placement repairs, the scan chain ends, the routing order of the trunks and
the repair round on the routed database was reviewed once more by a reviewer who had only the requirements and the
plan, before the tree was taken into the release. No RTL change was planned. The cases refer to the plan's first
tree, which balanced toward the median arrival and put the clock gates at the mid level.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - Balancing delays only leaves that are early against the median, so leaves up to 1.2 ns late stay late. The
       host, result and event registers in the north-east then stand about 1.2 ns from the mean arrival of the
       port registers, against a window of 0.5 ns, and a register on the median launching into a late leaf misses
       hold by more than any short data path
     - serious
     - Leaves are delayed to within 0.15 ns of the 95th percentile of the leaf arrivals instead of the median.
       Behind the tree the spread at ss is 0.37 ns on placement parasitics; routed, sign-off reads a skew of
       0.49 ns in the second release 1.1 run (0.92 ns in the first), and the port registers pass
     - tree report of the flow (``5_cts_tree.rpt``), sign-off classes clocks and slack
   * - T2
     - A clock gate moved to the middle of its leaves leaves its enable and its scan enable behind: the gate's
       ``SCE`` net reached 2.1 mm and 2.8 ns of slew, and its ``GCLK`` 1.4 mm and 445 fF, because a gate's 30
       registers lie spread over the bank, one beside each bit's logic
     - serious
     - Gates stay where placement puts them, beside their enables, and drive mids and leaves of their own; a gate
       stands at the branch level, so gated and ungated registers still see the same number of stages, and a
       gate whose registers fall in two regions gets a copy on the same enables in the second
     - sign-off class electrical (slew and capacitance at the gates' pins), clocks
   * - T3
     - A chain that joins registers of both clocks, or ends on a synchronizer's first stage after the new chain
       ends are chosen, breaks shift-mode hold or the crossing check
     - moderate
     - No chain mixes clocks (chain 7 holds the ``apb_pclk`` registers alone), and the rule for synchronizers is
       applied after the new ends are chosen
     - sign-off classes crossings and slack (shift mode), scan shift simulation (``make scan-sim``)
   * - T4
     - The longest unbuffered wire of 1,000 um is already 221 fF, over the 0.21 pF that buf_4 drives within the
       slew limit less its 10% margin
     - moderate
     - The longest unbuffered wire is 900 um, derived from nine tenths of buf_4's load at the limit at ss
     - sign-off class electrical
   * - T5
     - A leaf load of 110 fF leaves 13 ps against the 150 ps limit at tt, and routed leaves run longer than their
       estimate
     - moderate
     - The leaf limit is 90 fF (0.11 ns at tt). Routed, two registers of one leaf in the sparse bands, 450 um
       apart, reached 299 ps in the first release 1.1 run, so leaves are also bounded to 250 um of half perimeter
     - sign-off class clocks (clock-pin slew at tt), second release 1.1 run
   * - T6
     - The trunk pass ran after the antenna rounds, so the long met3 and met4 runs that it makes into buffer inputs
       were never checked for antennas again
     - moderate
     - The trunk pass ran before the detours and the antenna rounds, which then found the faults that it made.
       It is gone in the second release 1.1 run: the trunks keep their layer range in every route, the antenna
       rounds included, and none of 898 is left below met3
     - route log, sign-off class antenna, rule report
   * - T7
     - With a spine for each trunk, paths between regions share only the root and pay about 0.3 ns of derate at ss
     - moderate
     - Kept: a trial with one spine for the west and one for the rest shared more of the tree, but its spine drove
       0.71 ns of slew and setup behind the tree fell from -0.75 to -1.55 ns. The loss is in the timing
     - tree trial on placement, sign-off class slack
   * - T8
     - The root net runs about 1.3 mm from the pin to the spines and takes more than the 250 fF of the other levels
     - minor
     - Measured: the root drives 0.57 ns of slew at ss, within the limit of 1 ns
     - sign-off class electrical
   * - T9
     - The delay cells' delays depend on their load and input slew, and the balance is taken at ss on placement
       parasitics only
     - minor
     - Each delay cell stands beside its leaf, and the tree is timed again after they go in; the spread on the
       routed layout at every corner is taken from sign-off
     - sign-off class clocks
   * - T10
     - A leaf that drives only SRAM clock pins has no register arrival to balance
     - minor
     - The SRAM clock pins are ordinary sinks of leaves and are counted in their leaf's mean arrival
     - tree report of the flow
   * - T11
     - A repair round kept because setup gained can break hold or leave shorts or antennas
     - moderate
     - A round is kept only if the route has no violation and no antenna fault, setup and hold stay met where they
       were met and get no worse where they were not, and slew and capacitance misses do not grow
     - ECO log (``eco rounds kept``)

Review of revision 2
--------------------

Revision 2, which holds the first uncorrectable context error in ``CTX_ERR_LOG``, was added to the plan as a
functional change on release 1.2's routed layout, and the plan was read by one reviewer who had only the
requirements and the plan. In this section E1 to E4 name that review's findings, not the specification's cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - If the log's bits shared a clock gate enabled by the log's load enable, the hold of ``[10:0]`` together with
       the setting of ``[30]`` could not be made
     - none for this design, wording
     - The register file runs on the ungated ``clk`` and each log bit has its own enable in its data path; the plan
       speaks of the clock leaf, not a gate output
     - L1 (``ecc``), the table's second row; sign-off's ``equiv`` and ``rtl`` on revision 2's layout
   * - E2
     - Codeword 0 corrected and codeword 1 uncorrectable in one header: if the corrected one were logged, nothing
       would be held
     - moderate
     - The uncorrectable codeword is logged, as in revision 1, and the plan and the Interface document say so
     - L1 (``ecc``), both mixes from an empty log and with another entry held
   * - E3
     - The host reads A, clears, then aborts A; A's next frame reports again and is held, and after the abort the
       entry names a free exchange, so a later error elsewhere only sets ``[30]``
     - moderate
     - The Interface document gives the host's order (read, abort, wait for its result, clear) and says that an
       uncorrectable context reports at each access until it is aborted
     - L1 (``ecc``), the host's order and a clear before the abort, whose entry then names a free exchange
   * - E4
     - The held exchange's own frames 2 to 16 report the same error, so a ``[30]`` set by any report reads 1 in the
       commonest case and tells nothing
     - serious
     - ``[30]`` is set only for a report on another exchange, by a 9-bit comparison of exchange IDs
     - L1 (``ecc``), repeats on the held exchange from four streams and by open, rearm and close leave ``[30]``
       at 0; errors elsewhere set it

The plan's new register for ``[30]`` is already in release 1.2's netlist: synthesis keeps every register, and
``u_regs.ctx_error_log[30]`` stood in scan chain 3 with its data input held at 0. Revision 2 changes that
register's data input, so the chain, its order and the clock tree stay as they are. The log's bits lie on 15 clock
leaves in release 1.2, and ``[30]`` keeps its own.

Review of release 2.0
---------------------

Release 2.0 was added to the plan as a new layout of the same floorplan with revision 2 in the RTL, spare cells and
scan chains ordered by clock leaf, followed by a change in metal alone, and the plan was read by one reviewer who
had only the requirements and the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Every signal pin of the kit's cells is on li1, reached through mcon, and an unused spare output has no mcon,
       so a change frozen below met1 could not use the first spare
     - serious
     - The metal-only change freezes li1 and everything below it, and may add mcon contacts with met1 to met4 and
       their vias
     - Not yet covered: the metal-only change after release 2.0, by its frozen check and DRC and LVS on its layout
   * - S2
     - The spares near the register file were sized for 36 gates, where revision 2 placed 65 cells with its repair
       buffers, nine XOR-type cells among them
     - moderate
     - The groups within 150 um of the register file hold revision 2's placed patch mapped onto the spare types,
       and every group holds buffers and a delay cell
     - ``make spare-map`` on release 2.0's layout (run record of release 2.0, Spare cells)
   * - S3
     - Eight chains within one register of each other would take about 980 ``clk`` registers into the
       ``apb_pclk`` chain, whose links to them would need about 3 ns of hold delay in shift
     - moderate
     - The seven ``clk`` chains are balanced within one register, and the ``apb_pclk`` chain keeps the bridge's
       registers alone
     - The floorplan check in CI behind the tree and on the routed layout; the scan shift simulation through all
       eight chains (run record of release 2.0)
   * - S4
     - Spares were offered as the cure for revision 2's 1,146 rerouted nets, but a change built from spares still
       routes every net whose pins change, and the detailed router moves neighbouring wires
     - moderate
     - Spares remove new cells and base-layer changes only; the metal-only change routes with every other net
       held and splices its wires back, under a goal of at most 200 rerouted nets
     - Not yet covered: the metal-only change after release 2.0, by its frozen check's rerouted nets

Review of release 2.0 as built
------------------------------

The release 2.0 plan as changed while it was built, with the release run's figures, was read by one reviewer who
had only the requirements and the changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The clock skew (0.507 ns against release 1.2's 0.500) and the register clock pins' slew (111 ps against
       107) are worse, where only cells, area, power and leakage may give way to the spares; 102 spare flip-flops
       load the leaves
     - moderate
     - Not fixed: the plan keeps release 1.2's tree design, and a tighter balance adds delay cells and power. The
       miss is listed in the README and the run record with its figures
     - Release 2.0 run, sign-off's ``clocks`` figures (open)
   * - B2
     - The spares serve revision 2's patch beside its own registers only: a change of that size (about 102 spare
       cells, 20 NOR2) elsewhere finds one to three groups within reach, 13 to 39 logic cells, and no spare
       flip-flop is counted for a change that needs a register
     - serious
     - Not fixed in this release: a group count that holds such a change at every register cluster would be
       several times the spares' 2.2% of the cells, against the plan's about 1%. The metal-only change states its
       size and place, and ``make spare-map`` maps it before it is made
     - Revision 3 (release 2.1 record): its 29-cell patch took 58 spare cells and one flip-flop in 21 groups, up
       to 500 um away, since 389 spares near the register file cannot be freed in metal alone; a change of that
       size fits, but not at speed: its connections to the heap log's far bits run over 300 to 600 um of wire
       from drive-2 spares and miss setup (open)
   * - B3
     - There is no spare flip-flop on ``apb_pclk``; a change that needs one more bridge register would take a
       ``clk`` spare and cross the clocks unsynchronized
     - moderate
     - Not fixed: the plan puts every spare flip-flop on ``clk``. A change that needs a bridge register is left to
       the metal-only change's own plan, and sign-off's crossing check judges it
     - Revision 3 needed no ``apb_pclk`` flip-flop; its flag is ``clk`` spare ``spare_g47_dff0``. A change that
       needs a bridge register still has none (open)
   * - B4
     - The layout tool credits a driver's diffusion reached through a met4 jumper and sign-off does not, so an ECO
       wire of up to about 150 um into a spare gate can pass the tool's check and fail sign-off's, with no diode
       in the groups; the rerouted net is named, not found by query
     - moderate
     - The release's one net is routed below met4 by name; for the metal-only change, sign-off's ``antenna`` and the
       rule report run on its layout before it lands
     - Release 2.0 run, ``antenna`` passes; revision 3's sign-off ``antenna`` passes on its layout and no
       changed net needed a layer change (release 2.1 record)
   * - B5
     - The spares come in after the outline check's cell count, so placement holds about 8,500 um2 more than the
       outline was sized for
     - none
     - The placed utilization is checked against its 68% ceiling with the spares in: 35.7% of the free core
     - ``make check-floorplan`` on the release layout
   * - B6
     - If a spare flip-flop's scan enable were tied low with its scan input until the chains are ordered, each
       chain would lose its data at its first spare in shift
     - none
     - The spare flip-flops take the nearest register's scan enable net when they are placed; only the scan input
       is tied until the chains are ordered
     - The scan shift simulation through all eight chains (1,286 shifts) and the floorplan check of the spare
       flip-flops' scan enable, release 2.0 run
   * - B7
     - Siblings ordered by their mean arrival can still put a later leaf after an earlier one (leaves at 1.20 and
       1.00 ns before leaves at 1.08 and 0.90 ns: the link from 1.00 to 1.08 captures 80 ps late), and the means
       come from placement estimates
     - minor
     - Left as is: such links take hold buffers like any other, and 3 of the 168 hold-repair cells sit on scan
       links
     - ``make hold-cells`` on the release layout

The reviewer found sound: the held outline, the groups' content against revision 2's patch (102 spare cells), the
count of 51 groups with the farthest register at 150.5 um, the placement after the timing-driven placement, the
spare flip-flops' reset from the core's synchronizer, the leaf order's assignment of parts to chains, and the
design's own power within the spares' clock share of release 1.2's.

Review of revision 3 and release 2.1
------------------------------------

Revision 3 (``HEAP_ERR_LOG`` holds its first error, made in metal alone on release 2.0's routed database) was
added to the plan and read by one reviewer who had only the requirements and the plan. M1 to M5 here are that
review's findings, not the readings of release 1.1's reports.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - Freeing a spare input reroutes its group's whole tie net, and li1 then differs in every group used
     - serious
     - Tie nets are trimmed back to the junction of the freed branch and held; a spare whose branch cannot be cut
       so, or whose pins have no place for a contact from met1 beside what is left, is left out of the assignment
     - ``make spare-map`` (its list of spares left out); ``metal_splice.py``'s check of every trimmed net against
       release 2.0's; sign-off's ``frozen`` (li1, with the nets that gain or lose a contact inside their pins
       listed under ``except`` and held to the layout by ``make rev3-contacts``) and the changed-mask list on
       revision 3's layout
   * - M2
     - A sift-down step that reads two upset siblings loses the odd child's report without setting overrun
     - moderate
     - The step sets ``[30]`` through a flag registered beside the reported error, in spare flip-flop
       ``spare_g47_dff0`` (scan chain 5); the counts still count one report
     - Bench ``heaplog`` (both children upset into an empty log, a held log and with a clearing write);
       ``make spare-map`` names the flip-flop and its chain; the scan shift simulation on revision 3's layout
   * - M3
     - The frozen start and the mask comparison use a rebuild of release 2.0, which could drift unseen
     - moderate
     - The digests of release 2.0's signed DEF and of each GDS layer are committed (``signoff/release_2_0.digests``)
       with their generator; ``make signoff`` stops before revision 3 when the rebuild differs
     - ``make release-check`` in ``make signoff``; ``make release-check-bad`` fails a DEF with one cell moved
   * - M4
     - A report between the host's read and its clearing write is cleared unseen
     - moderate
     - Not fixed, as for the counts and the context log since revision 1; the Interface document states the window
     - Bench ``heaplog``: a report between a read and a clearing write, and sweeps of the read and of the clear
       against a report
   * - M5
     - ``xcm_rev3`` fails the locked die area goal on every run
     - minor
     - The miss stands in ``signoff/pending`` for ``xcm_rev3`` with its figure and the cause of ``xcm``'s row
     - ``signoff/pending``; ``xcm_rev3`` sign-off

Review of upset heap words
--------------------------

A heap word that fails its parity check is never compared, moved or written again: an upset last word is dropped,
and a sift that meets an upset word ends, replaces it by the last entry and rebuilds the heap. The Timer heap,
Timebase and Heap and position words sections of the specification and the Timers and Heap error log sections of
the Interface document, so changed, were read by one reviewer who had only the requirements and those sections.
The reviewer found the rules sound for one upset word in every case worked (an ID or a deadline bit, met by each
state, at and beside the last node, both children, a second upset during the rebuild, a stale position reused, a
close before and after the word is met), and the following faults in the text.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - "Nothing is granted until the rebuild ends" stops the header streams for 4,580 cycles, against the header
       latency limit
     - serious
     - The text was wrong and the design never did so: the heap takes no operation and no expiry, and the arbiter
       goes on granting headers, and commands as far as their credits allow
     - not covered by a test: the grant rule reads no state of the heap
   * - D2
     - The Interface said that no other timer is delayed, while a rebuild holds every expiry for up to 4,579 cycles
     - minor
     - The Interface gives the hold for each upset word met, and speaks of a timer held behind a later one
     - U3 (``upset_c``)
   * - D3
     - "Checked on every read" would count, and act on, words that a step reads and drops, such as nodes beyond the
       size that hold power-up data
     - minor
     - The specification lists the words whose parity counts; others are not checked
     - heap unit bench (both children, upset last word)
   * - D4
     - The state table did not say that REMOVE_TAKE writes the position of the entry that it moves
     - minor
     - Stated; the write of an entry carries its position in every state
     - heap unit bench (positions checked after every case)
   * - D5
     - After a dropped last word, "the node before it" can be the delete's own hole
     - minor
     - Stated: where the hole is then the last node, the operation ends with one shrink
     - heap unit bench (the delete of node 511 beside an upset word in node 512)
   * - D6
     - The Interface gave a mismatch for the upset timer's own delete, which counts a parity error where the delete
       comes before any sift meets the word
     - minor
     - The Interface gives both outcomes
     - heap unit bench (slot check), U1 (``upset_a``)
   * - D7
     - The span table counted 7 operations ahead of an insert, where 7 can be queued and one running, and left out
       the insert's own sift
     - minor
     - Recomputed: 36,580 ticks; the span is set by the root bound and is unchanged
     - none (arithmetic)
   * - D8
     - ``ID`` 0x58434D03 names revision 3 with and without the rebuild, since release 2.1 was made without it
     - minor
     - Not changed: the register map and formats are unchanged, and the README names the layouts that carry the
       rebuild
     - none

Cases raised while reading the plan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - An upset position half-word makes the delete of a closed exchange remove nothing, and the stale timer later
       fires on the reopened exchange
     - serious
     - The delete searches the heap for its timer and removes it, before any later operation or expiry
     - E3 (``heap``), heap unit bench
   * - S2
     - A long stall of the event link lets a new deadline rank ahead of an overdue root
     - serious
     - The timebase stops while the root, or the event on the link, is 2^17 ticks overdue
     - E4 (``stall``), heap unit bench
   * - S3
     - A flagged result does not tell the host whether the next event of its timer is stale
     - serious
     - Events carry their deadline, and a flagged result carries the deadline of the event that was on the link
     - E6, E8 (``meet``)
   * - S4
     - With exchange 5 opened as originator holding the sequence initiative and a sent frame of SEQ_ID 7 passed, a
       received frame of SEQ_ID 7 with SEQ_CNT 1, end of sequence and the initiative bit passes and closes the
       adapter's sequence, because the initiative check applied only while no sequence was open
     - serious
     - The initiative check applies whether or not a sequence is open
     - H1 (``meet``)
