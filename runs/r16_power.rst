R16 Gated macro clocks and standard-cell power
=============================================

Release 2.1 is the low-power revision of the 1.25 GHz grade. It keeps the
ports, register map and behaviour of release 2.0 cycle for cycle, reads ID
0x4347_5021, and takes the slot of release 2.0. Its limits
(``signoff/cgp_lp.limits.toml``) are those of the grade plus two power goals
at the typical corner on the workload: at most 110 mW in all and at most
19.0 mW in the standard cells (clock, sequential and combinational power).
This record gives the breakdown of release 2.0 that the plan rests on, the
three layouts, the measured figures against release 2.0, and what failed or
was not checked.

1. Release 2.0 by cause
-----------------------

``make power-g125`` (``scripts/power_report.py``) read sign-off run ``g2``.
Its standard-cell power of 19.437 mW is exactly clock 7.068, sequential
10.277 and combinational 2.092 mW, so 2.0 gives the 19.4 mW that the goal's
comment names and the goal states the plan correctly. Macro power is
178.5 mW, of which 52.62 mW is the fixed basis of ``[power]`` and 121.1 mW
the internal power of the views, which charge the clock pin about 3.36 mW a
macro whatever ``ce_in`` does.

============================== ======= ==========
Standard cells, run g2         Cells   Power
============================== ======= ==========
Clock-tree buffers             2,089   6.238 mW
Macro clock buffers            36      0.747 mW
Clock gates                    168     0.083 mW
Registers                      24,018  10.277 mW
Logic                          55,097  2.092 mW
============================== ======= ==========

The 17,536 registers behind the 168 gates of the call-site stacks (73.0%)
drew 0.30 mW. The other 6,482 registers drew 9.98 mW, about 1.57 uW each,
and most of the clock tree's power drives them: collector 1,622 registers
(2.53 mW), table 1,582 (2.49), arbiter 858 (1.35), burst 596 (0.95),
register block 632 (0.94), filter 383 (0.64), miss input 231, event input
219, context 101 and 140 spare flops. Leakage was 0.40 mW in the cells and
4.64 mW in the macros, and SLVT was 22.8% of the cells by count. The duty of
each macro group is given in section 10.1 of the specification.

2. Plan and prediction
----------------------

Section 10.1 of the specification predicts 96.2 mW with every macro gated
exactly and the cells at 18.8 mW, and sets the project's own cell target at
18.0 mW. The RTL change is two patches on the sources of release 2.0:

* ``eco/rtl_21.patch``: a clock gate (``cgp_clock_gate``, opened by
  ``scan_en``) for each table bank-way pair on its chip enable, and for each
  filter macro on a superset built from registers (sweep, waiting insert,
  remaining burst line of that macro), an assertion at every rising edge of
  ``clk`` that no chip enable meets a closed gate, and revision 0x21;
* ``eco/rtl_21_regs.patch``: 105 clock gates for 4,808 register bits of the
  table, collector, arbiter, burst, filter, miss input and context, chosen
  from the breakdown above. Each gate's enable comes from registers through
  a few gates; where the exact load comes late (from a macro read, an adder
  or the filter compare) the gate opens on an earlier superset and the
  register keeps its hold arm, so every register holds the same value as in
  release 2.0 in every cycle.

``eco/test_21.patch`` changes only the expected ID of the bench. The layout
(``flow/grade_lp.tcl``) takes the macro gates off the tree before it is
built, feeds each one level above the branch of its nearest leaf buffer and
puts a clock buffer of that leaf's kind between the gate and the macro clock
pins, beside them.

3. Layouts
----------

The table gives each layout of release 2.1 at the last stage, from the
router's own timing, and the sign-off runs made on it. All four have the
same RTL but for the register gates of P1, and all routed with no DRC
marker.

=======  ===========================================  =========  ========  ==========================
Layout   Change                                       WNS, flow  Hold      Sign-off
=======  ===========================================  =========  ========  ==========================
P1       macro gates alone                            -4.14 ps   +10.41    ``lp1``: setup -0.99 ps
P2       P1 with the register gates                   +0.91 ps   +12.29    ``lp2``, ``f21``: PASS
P3       P2 with the ``hclk`` registers held          +0.03 ps   +12.36    ``lp3s``: setup -1.49 ps
L21      P3 with 4 ps kept by the last repair         +4.45 ps   +12.36    ``lp4s``, ``l21p``, ``cln9``
=======  ===========================================  =========  ========  ==========================

Run ``lp1`` had the macro gates alone. The macros fell from 178.5 to
77.3 mW, and the cells to 18.33 mW, which already met the 19.0 mW goal but
not the project's 18.0 mW. One endpoint missed setup by 0.99 ps at SS, from
``u_event_in.head_valid`` to a collector delta register. Run ``lp2`` added
the register gates. The cells fell to 9.64 mW (clock 4.60, registers 3.50,
logic 1.54 mW) and setup and hold were met, but the own spare check failed:
repair in the tree stage had moved ``u_regs.u_core_reset_sync.first`` by
22.7 um, and its nearest ``hclk`` spare flop was then 25.33 um away against
a reach of 23.80 um. The spare plan is made before the tree, and only eight
clusters hold ``hclk`` flops, so an ``hclk`` register has little room to
move. Layout P3 holds the 63 ``hclk`` registers in place from the macro clocks
to the end of repair (``after_repair``, a new point of the tree stage that
releases 1.0 to 2.0 do not use; their tree stages were rebuilt to the same
databases). The worst ``hclk`` register is then 10.53 um from a spare flop,
but the router's +0.03 ps read -1.49 ps at sign-off (run ``lp3s``), two
endpoints from ``u_event_in.head`` to collector delta registers. P2 had
read 0.69 ps lower at sign-off too. L21 keeps 4 ps in the last repair of
release 2.1 alone (``eco_setup_margin`` in ``flow/grade_lp.tcl``; the stage
of 1.0 and 2.0 rebuilt to the same databases). It read +4.45 ps in the
router and +5.24 ps at sign-off (``lp4s``), and every own check passed.

Run ``f21``, a whole sign-off of P2, printed SIGNOFF PASS ``cgp_lp`` with
30 checks passed, among them mutants (the survivor of release 2.0,
``u_context.key[4]``, and no new one) and all six goals (power 86.95 mW,
cells 9.64 mW). A whole sign-off of L21 with ``--record`` was stopped by the
machine's memory limit while the clean run ``cln9`` ran beside it, after
its first 16 groups had passed; run ``l21p`` then gave the power, drop and
clock groups of L21, and ``cln9`` the whole sign-off (section 6).

4. Release 2.1 against release 2.0
----------------------------------

The table compares layout L21 with layout G2 of release 2.0. The figures of
L21 come from runs ``lp4s`` (slack), ``l21p`` (power, drop and clocks), the
interrupted whole run ``l21`` (slew) and the own checks, those of G2 from
run ``g2`` and its own checks.

================================= ============= =============
Figure                            2.0, G2       2.1, L21
================================= ============= =============
Power, workload at TT             197.9 mW      86.8 mW
Standard cells                    19.44 mW      9.53 mW
Clock power                       7.07 mW       4.60 mW
Sequential power                  10.28 mW      3.50 mW
Combinational power               2.09 mW       1.44 mW
Macro power                       178.5 mW      77.3 mW
Leakage                           5.04 mW       5.01 mW
Setup slack, SS                   +4.03 ps      +5.24 ps
Hold slack, worst corner          +8.73 ps      +11.77 ps
Port-register skew, SS, ``clk``   15.2 ps       21.4 ps
Worst data slew, SS               299 ps        265 ps
Worst clock slew, TT              46.6 ps       40.8 ps
SLVT share of the cells           22.8%         19.8%
Placed cells                      81,408        77,531
Clock gates                       168           293
Static drop, worse rail           2.45%         1.68%
================================= ============= =============

The saving of 101.2 mW in the macros is all in the views' clock-pin
charge, since the fixed basis, leakage and switching do not change with the
gates. A real macro draws less at an edge with ``ce_in`` low than the view
charges, so the silicon saving is smaller, and every macro figure here is an
estimate from a typical-only view. The standard cells gave 9.9 mW. The gated
macro clock nets took their buffers from 0.75 mW (36 buffers clocked every
cycle) to 0.12 mW (20 buffers behind the gates). The register gates took the
registers from 10.28 to 3.50 mW and the clock-tree buffers from 6.24 to
4.31 mW, for 0.09 mW more in the 293 gates, and the logic fell from 2.09 to
1.44 mW. The collector's registers fell from 2.53 to 0.16 mW and the
table's from 2.49 to 0.23 mW. The register block (0.94 mW), whose read
register the spare plan names, and the event input (0.35 mW), whose enables
come from the port, were left ungated. Leakage stays at 5.0 mW, nearly all
of it the macros', and was not chased.

``make macro-clock-lp`` and ``macro-clock-g125`` give the clock arrival at
each macro from paths that start there, with the router's extraction. Over
the 36 macros the clock of L21 arrives 17.6 ps later than in release 2.0 at
SS on average (from 26.4 ps earlier to 48.5 ps later) and 1.6 ps later at FF
(from 18.2 ps earlier to 23.6 ps later), with means of 428.8 and 223.8 ps.
By the same timing the worst hold slack into any macro at FF is 16.97 ps in
L21 against 12.31 ps in G2 (``u_table.gen_bank[3].gen_way[1].u_high``, which
sign-off read as +8.73 ps). At sign-off the worst hold path of L21
(+11.77 ps) no longer ends at a macro but between two stack registers, so
every path into the 36 macros, the filter's included, keeps more than
11.77 ps at FF. The same report gives the clock-gating setup at SS on the enable of each
macro gate: 47.34 ps at worst (bank 3, way 3) and 103.22 ps on the filter
gates, whose superset comes from registers. No gating check is among the 15
worst setup paths that sign-off reported.

5. Gates that gate
------------------

``make check-gates-lp`` runs the routed netlist on the workload with a
monitor bound to the 36 macros. On L21 every table macro received exactly as many edges as it had
accesses (11,320 in all, 594 on each macro of bank 0, way 0, and 272 on each
of banks 2 and 3), and each filter macro as many as its accesses (4,100 in
all), with no cycle late and no surplus edge, over 2,591 core cycles. The
filter's superset cost no edge in this workload, so its price in power is
nil here. The check failed on release
2.0 (every macro 2,591 edges), on a copy of the routed netlist with the
enable of the gate of bank 0, way 0 tied high (2,591 edges against 594
accesses, surplus 1,997), and on a copy with that enable one cycle late
(578 and 578 in total, late and surplus 307), which the bench passes. Its
tests are in ``tests/test_gates.py``.

The RTL assertion passed in every run of the bench. With the burst term
taken out of the filter gate enable it failed in the workload run at 498 ns.
Two earlier forms of the assertion, over the gated clock itself with
``|=>`` and ``$past`` at the falling edge, failed at ``hclk`` edges where no
core edge falls: the simulator evaluated them outside their clock. The
assertion therefore samples the gate's enable and ``scan_en`` at the rising
edge of ``clk``, where the gate latches them, and the edge count on the
netlist stands for the clock itself.

6. Sign-off
-----------

The whole sign-off of L21 with ``--record`` (``l21``) passed its first 16
groups, among them ``lock``, ``design``, ``bench``, ``coverage``, ``rtl``,
``equiv``, ``frozen``, ``placement``, ``electrical`` and ``slack``, and was
then stopped by the machine's memory limit while two sign-offs of the clean
run ran beside it. Its remaining groups were run apart: ``lp4s`` (slack)
and ``l21p`` (power, drop and clocks) passed, and ``make equiv-lp`` proved
the routed netlist equal to the RTL of release 2.1 in 26 s. The RTL of 2.1
is not equal to that of 2.0: the equivalence tool, run with the synthesized
netlist of 2.1 against the RTL of 2.0 (``eq20``), found the macro clock
pins and the gated register clocks different (NOT-EQUIVALENT, 249 points),
as the gates make them. The locked bench, the RTL assertion and the macro
clock check stand for the equality of behaviour.

The own checks of release 2.1 (``make lp-own-checks``) passed on L21: scan
shift through all 16 chains (15 of 1,595 flops and one of 79), four-state
reset, layout figures (SLVT 19.8%, utilization 68.5%), no withdrawn shape
in netlist and GDS, latency 6 cycles and one L2 request per cycle on the
routed netlist, the views against the port budgets (least margin 31.2 ps),
the spares against their plan with revision 0x21, the slot against release
2.0 (outline, 335 pins in order, 94,662 strap segments, LEF lines) and the
gate check of section 5. The mutants of ``f21`` ran on the RTL of release
2.1, which L21 did not change.

``.ci/run`` passed on a clean clone of ``278803a`` with an empty home and
build in 20 min 48 s, beside the clean run, with the function groups and
synthesis of release 2.1 added to ``make ci``.

The clean run ``cln9`` ran ``make -j2 signoff SIGNOFF_FLAGS=--record``
once, without a break, in a clean clone of ``2840c97`` with an empty build
and the lock beside the clone, in 184 minutes. It built all six releases
from RTL, ran the own checks and views of each and their sign-offs two at a
time, and make ended with status 0:

.. code-block:: text

   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cgp-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cgp-eco12: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN cgp-eco13 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cgp_g125: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cgp_lp: 30 passed; not applicable: antenna, levels, faults, record

Its six DEFs equal those of the working build byte for byte (MD5
``bc78ac7d``, ``892f085a``, ``93acd76b``, ``1b25b622``, ``f68635c2`` and
``98919cc6``), so the first five are those of ``cln8``. The figures that
``--record`` wrote for releases 1.0 to 2.0 equal the committed
``runs/signoff.csv``, and those of ``cgp_lp`` were added to it from this
run. Release 1.3 stays open on its two tool rows only.

7. What failed or was not checked
---------------------------------

* The power figures rest on the workload of the locked bench, reset and
  sweep included, where 84% of the table's accesses outside the sweep are in
  bank 0. No power run at the table's stated rate of one lookup and one
  update per cycle was made (design review, finding 82).
* The macro figures are those of a typical-only view that charges every
  clock edge, so the silicon saving is unknown.
* The per-cycle gate check runs the workload only, not the directed cases.
  No structural check of the macro clock wiring was written.
* Run ``f21``, a whole sign-off started on layout P2, printed SIGNOFF PASS
  with every goal met (86.95 mW, cells 9.64 mW) and mutants passed, the
  survivor of release 2.0 (``u_context.key[4]``) the only one named. Layout
  P3 was rebuilt into the same folder while it ran, so its later layout
  groups (``routing``, ``drc``) read files of P3, and it is not taken as
  the verdict of either layout. Its ``--record`` figures were not kept.
* The power breakdown script needs the placement figures of a whole run,
  so the breakdown of L21 above was summed from ``l21p``'s instance table.
* Equivalence proves the routed netlist equal to the RTL of release 2.1. The
  RTL of 2.1 is not proved equal to that of 2.0, because the macro clocks
  differ; the locked bench and the RTL assertion stand for it.
* The RTL assertion for a table pair compares the chip enable with the gate
  enable, which is the same signal, so it guards the connection only; the
  edge count on the netlist checks the clock.
* The search for a macro gate's nearest leaf buffer in ``flow/grade_lp.tcl``
  repeats the one of the tree stage for macro pins, ``eco/lp.mk`` repeats
  the layout rules of ``eco/g125.mk`` with the release's names, and the
  bench-result parsing of ``scripts/check_gates.py`` repeats that of
  ``scripts/check_latency.py``. They were left as they are, so that the
  tree stage and the rules of the earlier releases stay unchanged.
