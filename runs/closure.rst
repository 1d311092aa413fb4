Closure on arrangement F
========================

Arrangement F on the outline of 1.16 times the goal's core (see the run record of the arrangements) was taken to
GDS and judged by sign-off class by class. This record gives, for each class that moved, the cause found in the
reports, the fix, and the figures before and after. The sixth sign-off run (``build/signoff/full6``, flow at commit
3ad3809) is the first on arrangement F; the partial run ``part7`` (``--only`` the layout classes) is at commit
54d8e80; the seventh whole run is at the commit that the README names.

Routing, pin access and reserved tracks
---------------------------------------

The first detailed route on F left 198 met4 spacing violations, all between a macro's pin-access stub and a
reserved-track obstruction at the macro's edge::

    violation type: Metal Spacing
        srcs: net:net12167 inst:u_pipe.g_word\[0\].u_sram.g_512.u_macro
        bbox = (236.7700, 26.4800) - (236.9600, 26.9350) on Layer met4

A macro closes met3 within 0.3 um of its edge, so a met4 pin within spacing of a reserved track can only be
reached by a met4 stub. The obstruction now stops 1.2 um short of the macro edge at such pins only (229 places), and
each macro's offset is chosen on its connected pins. The route then closed with no violation, and the rule report
finds no block wire on a reserved track outside the 1.5 um pin access.

Antennas
--------

The repair on global routes found 316 nets, and 590 broke the side-area rule after detailed routing, mostly on
met3 (439 of 666 pin faults). The route stage now repairs on the detailed routes too, in up to three rounds; a trial
took the 590 to 11 and then 6, and on F's own routes the first round finds none. Sign-off's antenna check passes.

Clock trunks on met3 and met4
-----------------------------

With guides alone the router put 105 of 320 trunk nets partly on met1 and met2, a median of 15.8 um and at most
235 um beyond pin access, since it reaches short trunks and the nets into clock gates on the lower layers whatever
their guides say. Neither routing the trunks first nor routing without timing changed that (105 and 104). The
trunks are now routed again after the first detailed route with met3 as the lowest routing layer, and a second pass
mends the rest: 3 trunk nets keep lower-layer wire beyond pin access.

Ports and detours
-----------------

The sixth run failed the result link's output budget by 3.09 ns on 17 ports and the slew limit on 259 pins at
ss (13.76 ns at ``res_data[10]``). 47 nets had routes 3 to 4.6 mm long for pins a few hundred um apart, most of them
result, command and event ports: their 230 pins faced a 31 um channel east of heap8, which the band budget now
charges (165 nets on 91 tracks). The pins moved beside the north-east region, where their queues stand, and heap8
moved to 80 um from the east edge; ``part7`` then met every output budget. The remaining detours (22 nets after
routing) came from logic placed in that 80 um channel: channels beside a macro narrower than 90 um now hold no rows,
and the router routes any net still three times longer than its pins' span once more. A trial left 4 such nets.

Timing and extraction
---------------------

The flow's own reports had read +0.84 ns of setup slack on the sixth run's layout, where sign-off found -1.48 ns:
they used ideal clocks after the tree, and the platform's extraction rules, which give about half the capacitance of
the kit's rules that sign-off uses. The ECO and final stages now propagate the clocks and extract with the kit's
rules. Placement and the tree's repair still estimated wires at the layer table's 0.176 fF/um, while the routed nets
extract at 0.221 fF/um; with that figure in the estimates, the extracted setup slack of the routed design went from
-1.765 to -0.039 ns in a trial of the same floorplan.

Electrical
----------

``part8`` left 465 slew misses at ss (1.82 ns at most) and 60 capacitance misses, the worst at the read data
outputs of heap9 and position (134 fF against 27.6 fF). Both macros had a read port facing the core's edge, whose
channel held no rows, so their capture registers stood in the nearest rows far away. heap9 reads through both
ports, so the band under it now keeps six tapped rows for its capture registers, and position, which reads through
port 1 only, turned that port to the north band. The slew misses were mostly on the scan enable tree, which the
ECO's repair passed over because the enable is held constant in the functional mode; the ECO now repairs with the
enable free. ``part9`` then had no capacitance miss and 31 slew misses at ss (1.64 ns at most), on buffers of the
ECO's own repairs whose nets its reroute made long.

ECO
---

``flow/eco.tcl`` holds a repair round on the routed database: it extracts with the kit's rules, repairs slew, load,
setup and hold with the scan enable free, moves only new and resized cells, routes the touched nets again with the
detour and antenna rounds, and can route the clock trunks again at its end. On ``part7``'s layout it mended the slew
and load misses but took setup from -1.765 to -1.959 ns. On the final floorplan every trial left setup worse than it
found it, the extracted routed design's -0.320 ns:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells new or resized
     - Setup after (ns, flow's extraction)
     - Hold after (ns)
     - Route
   * - setup and hold at 0.02 ns, two rounds, trunks again
     - 1,376 and more
     - stopped: three shorts left, extraction refused
     - not reached
     - 3 violations
   * - setup and hold at 0 with at most 1% more cells, trunks again
     - 743
     - -1.963
     - +0.077
     - clean
   * - setup only, trunks again
     - 186
     - -0.784
     - +0.005
     - clean
   * - setup only
     - 186
     - -0.884 (sign-off: -0.716 on 72 endpoints)
     - -0.021
     - clean
   * - none
     - 0
     - -0.320 (sign-off: -0.277 on 16 endpoints)
     - -0.019 (sign-off: -0.033 on 8)
     - clean

The hold repair put 487 to 1,071 buffers on 6 to 14 endpoints, and each round's reroutes went round the new cells
and lengthened the wires of the paths that it had repaired. The stage therefore runs no round (``eco_rounds`` 0)
and only extracts and reports. The repairs moved ahead of routing instead: the tree stage repairs the scan enable
tree, which the functional mode holds constant and which the repair had therefore never buffered (343 slew misses
at ss, 2.2 ns at most), and repairs hold with 0.15 ns of margin, since the routed shift paths lost up to 0.13 ns
against the estimates.

DRC
---

Each routed layout of F had at most one DRC marker, npc.2 beside an ``and2_0`` (at (1,582.02, 1,084.18) um in the
sixth run and (455.02, 868.91) um in ``part9``), a cell that only the repair's downsizing brings in. The flow no
longer uses it.
