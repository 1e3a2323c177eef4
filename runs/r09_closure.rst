R09 Slew and routing closed at their causes, and the sign-off of R26
====================================================================

R24 passed sign-off only with an ECO buffer at a generated instance name
(``rebuffer56996/A``) on one net, and global routing ended with 16
overflowed edges under ``-allow_congestion``. Runs R25 and R26 remove both
patches at their causes. The whole sign-off ``full6`` of R26 prints SIGNOFF
PASS and was run with ``--record``.

1. Correlation
--------------

``make correlate`` (``scripts/correlate.tcl``) reads a final DEF and times
it four ways: on placement estimates from the platform's one wire value, on
placement estimates from the kit's extraction rules, on the layout session's
own extraction, and on the SPEF of a sign-off run. The table gives its
output for the net of R21's slew miss (load ``rebuffer56996/A``, sign-off run
``full3``), for the worst slew pin of R24 (``_093982_/C2``, ``full4``) and
for that of R26 (``_091815_/B2``, ``full6``). Slack is the worst of the
design in ps, slew is at the named pin in ps.

==========================================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Reading                                     R21                     R24                     R26
------------------------------------------  ----------------------  ----------------------  ----------------------
\                                           setup   hold    slew    setup   hold    slew    setup   hold    slew
==========================================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Placement estimate, one wire value          -126.4  -1.2    169.9   -126.4  -1.2    131.1   -109.1  +6.7    133.0
Placement estimate, extraction rules        -311.6  +10.5   276.6   -311.6  +10.5   225.7   -197.4  -3.1    245.2
Layout session extraction                   +14.6   +10.2   361.5   +13.3   +8.0    283.9   +4.2    +10.7   314.5
Sign-off parasitics in the session          +16.7   +7.5    340.7   +18.2   +5.9    246.1   +9.6    +4.9    261.3
Sign-off report                             +16.95  +7.40   340.6   +18.71  +5.06   246.0   +10.04  +4.94   261.2
==========================================  ======  ======  ======  ======  ======  ======  ======  ======  ======

On these nets the routed wire is mostly on M2 and M4 and much longer than the
pins' span. R21's net ran 200 um for a 138 um span (M2 36.5, M3 13.8, M4
41.4, M5 45.8, M6 60.1, M7 2.6 um). The placement estimate of the flow
prices every wire at one average value per um, and read 170 ps where the
wire extracted at 361 ps. Repair before routing therefore left the net
alone. The ECO stage then saw the net's earlier route, and rerouted every
net after its last repair, which moved this one onto the lower layers. The
116 ps quoted for this net in R06 is not reproduced by reading the saved
layout back: the session's extraction of that layout gives 361 ps.

The session's extraction reads about 10% more wire capacitance than
sign-off's (41.2 against 37.5 fF on R21's net), so its slew and setup are
pessimistic by 5 to 20% and 4 to 6 ps, and its hold is optimistic by 2 to
6 ps. The hold margin of 10 ps in repair covers that. Sign-off's SPEF read
into the session gives sign-off's figures within 0.6 ps.

2. Fixes
--------

* Estimates before routing are taken from the extraction rules (the hook
  ``hook_setup`` of ``tools/pnr_hooks.tcl``), which brings R21's net from 170
  to 277 ps, and repair before routing keeps 20% of each slew limit in hand
  (``slew_margin``). The longest signal net of R26 is 92 um.
* The ECO stage reroutes only the nets whose pins changed or whose cells were
  added, resized or moved, with every other cell held in legalization, so the
  wires that repair saw in extraction stay. On R26 it changed 574 cells and
  rerouted 1,075 nets. The buffer list ``slew_split_pins`` and its code are
  removed, and no setting names a generated instance or net.
* The overflowed edges lay in the band under the table, most where it opens
  to the east end, with the cells there at 61% density against 48 to 53% in
  the rest of the band. A density cap of 50% over x = 330 to 430 um in that
  band (``band_mouth``) took the final route from 16 edges to 2 (R25). The 2
  left sat under the bank 1, way 1 columns, where the cells were at 42 to 47%.
* From R25's tree-stage database, global routing was tried three ways. The
  lower reserve did not help and the higher M6 and M7 capacity made it worse.
  Routing without slack weights (``-critical_nets_percentage 0``) ended with
  no overflow at the same slack, because nets weighted by slack kept taking
  the same short edges in every round.

==========================================  ===============  ==============
Global routing of R25's tree stage          Final overflow   Setup at route
==========================================  ===============  ==============
As R25 (M2 0.40, M4 0.20, by slack)         2 edges          -3.97 ps
M2 0.35 and M4 0.15                         2 edges          -3.04 ps
M6 0.02 and M7 0.05 in placement and route  36 edges         -6.08 ps
No slack weights                            0                -3.58 ps
==========================================  ===============  ==============

``-allow_congestion`` is removed from the routing and the ECO stages. The
first global route of the routing stage, which only gives repair its wire
estimates, still ends with 2 edges over on R26; the route that detailed
routing follows and the ECO's incremental route end with none. The
flow check (``make flow-check``) now fails on overflow of either stage and on
any slew, capacitance or fanout violator. It failed on R25's 2 edges, and
``tests/test_checks.py`` feeds it doctored reports of each kind.

3. Sign-off of R26
------------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      6 of 6 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 15 (all): rtl/cgp_pkg.sv:97: u_context.key[4] inverted
           note: survivor 110 (control): rtl/cgp_regs.sv:221: u_regs.counter[123] stuck at 0
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, levels, faults, record

The table compares R24 (``full4``) with R26 (``full6``). Figures are
sign-off's, except the layout session's own and the own checks'.

==========================================  ===============  ===============
Figure                                      R24              R26
==========================================  ===============  ===============
Verdict                                     FAIL             PASS
Setup slack, SS                             +18.71 ps        +10.04 ps
Hold slack, both modes and corners          +5.06 ps         +4.94 ps
Worst slew, SS                              246 ps           261 ps
Overflowed edges, final global route        16               0
Router markers                              0                0
Placed cells                                82,084           79,413
Standard-cell area                          14,954 um2       14,754 um2
SLVT share (own check)                      23.3%            17.2%
Clock slew at registers, TT                 31.6 ps          39.3 ps
Port-register skew, clk, SS                 24 ps            14 ps
Power, workload at TT                       182.7 mW         182.4 mW
Static drop, worse rail                     2.57%            2.28%
Generated names in the settings             1                0
==========================================  ===============  ===============

R24's FAIL came only from two stale pending rows of its electrical check
(R07).

The own checks pass on R26: scan shift through all 16 chains (14 of 1,587
flops, one of 1,588 and one of 55 on ``hclk``), the four-state reset check,
the latency of 6 cycles on the routed netlist, the layout figures, the
withdrawn-shape count of 0 in the netlist and in the GDS, and the views'
port budgets.

Setup slack fell by 8.7 ps, mostly because the ECO's hold buffers now stand
on wires that are no longer rerouted, and because repair before routing
spends its effort on the pessimistic rule-based estimates. Hold was not
spent. The worst setup path runs through a filter macro, whose timing rests
on its typical-only view.

Not checked here: the layout session's figures were not correlated at the FF
corner alone, and the density cap and the route setting were judged on one
placement seed only.
