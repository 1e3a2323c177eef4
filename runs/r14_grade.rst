R14 Release 2.0: the 1.25 GHz grade
====================================

Release 2.0 is release 1.3 laid out anew for a core clock of 0.8 ns at the
same SS corner, uncertainties and derates (``signoff/cgp_g125.limits.toml``,
``doc/spec.rst`` sections 12.3 and 12.4). The RTL is that of release 1.3,
with no timing patch, and synthesis reads ``constraints/cgp_g125_func.sdc``.
The layout runs the stages of release 1.0 in ``build/g125/flow`` with the
settings of ``flow/grade_g125.tcl`` (``make g125-gds``). All runs below were
made on this machine (15 cores, eight threads for each layout session).
Attempts A1 to A3 ran the committed stage scripts by hand on the same
netlist, with the settings named in each row, and G1 and G2 are builds of
``make g125-gds``.

1. First placed timing by class
-------------------------------

Synthesis at 0.8 ns estimated 11 ps to spare, with 63,669 cells and 13.9%
SLVT. The first placement (A1, the settings of release 1.0) was timed by
``scripts/path_classes.tcl`` with ideal clocks after legalization and again
after the clock tree and global routing. The table gives the worst setup
slack of each class in ps.

===========================================  ===============  =============
Class                                        Placed, ideal    Global route
===========================================  ===============  =============
Table read to bank mux and tag compare       +101.8           +90.1
Filter read to arbitration                   -25.6            -25.9
Address wire to the table macros             -64.9            +61.0
Address wire to the filter macros            -48.3            +23.3
``l2_done`` decode and slot search           +92.2            +5.3
Event port                                   +77.1            +12.9
Miss port                                    +100.6           +5.7
L2 outputs                                   +218.4           +141.7
Stacks                                       -20.9            -0.8
Miss input to collectors                     -60.5            -44.2
Register block                               -5.3             -11.3
Worst of all (``u_table.stage3`` to          -113.3           -44.2
``result_entry`` placed, miss to collector
routed)
===========================================  ===============  =============

The table read and its bank mux keep 80 ps or more in every run, so the
macro read of 218 ps and the wire across the bank fit the 556 ps of cycle 2.
The address wires close once repair has buffered them. The classes that
stay short at global route are the miss input's wire to the eight
collectors and the filter read into the arbiter.

2. Attempts
-----------

A1 missed by 44.2 ps at global route. Its worst path runs from
``u_miss_in.late_miss[37]`` to ``u_collector.delta[4][0][9]``, and the tree
clocks the launching flop 73 ps after the capturing one (419 ps against
346 ps of insertion), so a third of the miss is skew and the rest is a wire
of four repeaters across the strip.

.. code-block:: text

   419.12  419.12   clock network delay (propagated)
   ...
   346.43 1146.43   clock network delay (propagated)
   -44.15   slack (VIOLATED)

A2 let the tree spend up to 40 ps (5% of the period) of skew on data paths
and lowered repair's price of area from 10 to 5% of area for 1% of the
period. It reached -16.9 ps after the tree and -24.8 ps at global route.

A3 added the router's higher repair effort, which places again on the new
logic. It met after the tree (+0.01 ps) and read -5.8 ps at global route,
within 1% of the period with 4 overflowed tracks, so it was routed: +17.4 ps
setup and +6.6 ps hold after detailed routing, and +17.3 ps and +12.6 ps
after the ECO stage. These settings went into ``flow/grade_g125.tcl``.

G1 is the first build of the grade with the spares and revision cells. The
revision tie cells were then found merged by repair (a neighbour's tie
served the loads) and left without nets by synthesis for the bits held at
0. Synthesis now keeps the eight revision nets (``SYNTH_KEEP_REVISION``) and
the grade marks the tie cells dont-touch before repair. Its sign-off
(``g1``) passed every check but ``frozen``: the pin stage had placed 325
pins apart from those of release 1.3 and changed the order of 281.
The grade now moves every signal pin to its place in the 1.3 DEF after the
pin stage (``scripts/pin_copy.py``), which G2 holds exactly.

The table gives the flow's own worst slack of each run in ps.

=====  ====================================  ========  ========  =========  ==========  =========
Run    Change                                After     Global    Detailed   ECO stage   ECO stage
                                             tree      route     route      setup       hold
=====  ====================================  ========  ========  =========  ==========  =========
A1     settings of release 1.0               -23.1     -44.2     -          -           -
A2     useful skew 40 ps, area price 5       -16.9     -24.8     -          -           -
A3     A2 with the higher effort             +0.01     -5.8      +17.4      +17.3       +12.6
G1     A3 with spares and revision cells     +0.4      -8.9      +20.5      +20.4       +10.8
G2     G1 with the pins of release 1.3       -1.7      -1.4      -2.0       +9.0        +12.3
=====  ====================================  ========  ========  =========  ==========  =========

3. Spares, revision cells and scan
----------------------------------

The spare plan of release 1.2 (``eco/spare_plan.py``) was derived from the
grade's legal placement. The first plan from the global placement stopped
on a register that the placer had left in the 1.08 um gap between two table
columns, so the plan is taken after legalization, and the clusters are
placed before the clock trees. Their flops take the clock port's net and
join the chains when the tree stage cuts them again. G2's plan has 137
clusters with 2,606 cells (1.96% of the standard-cell area) and 140 flops,
every register within 23.80 um of a cluster and every control register
within 11.90 um. The own spare check reads the eight revision pairs side by
side and 0x13 from the connected cells.

4. Sign-off
-----------

Run ``g2`` (``signoff run signoff/cgp_g125.toml --record``) on G2 passed
every check, 30 of them, with antenna, levels, faults and record not
applicable:

.. code-block:: text

   setup/func/SS  0.00403 ns (at least 0), l2_done_tag[1] to u_arbiter.busy[14]$_DFF_P_/D
   hold/func/FF   0.008729 ns (at least 0), u_table.queue[0][123]$_DFFE_PP_/QN to
                  u_table.gen_bank[3].gen_way[1].u_high.u_macro/wd_in[59]
   drop/VDD       2.4543 % (at most 3), 17.2 mV at clkbuf_macro_17 (257.958, 107.73)
   port_skew/func/SS/clk  0.015227 ns (at most 0.04)
   SIGNOFF PASS cgp_g125: 30 passed; not applicable: antenna, levels, faults, record

With the pins of release 1.3 the worst setup path moved from the miss input
(+24.76 ps in ``g1``) to the ``l2_done`` input and the tracker, whose pins
now lie further from the arbiter. ``make g125-own-checks`` passed scan shift
through all 16 chains, four-state reset, layout figures (SLVT 22.8%, 69.0%
utilization), netlist latency of 6 cycles and 1.0 L2 request per cycle at
0.8 ns, no withdrawn shape, the views against the grade's port budgets and
the spare check, and ``make equiv-g125`` proved the routed netlist equal to
the RTL of release 1.3 in 26 s. Every register of release 1.3 is kept, and
no RTL was changed for timing.

The timing views of ``views/2.0`` are written one corner to a session
(``flow/views.tcl``; ``flow/open.tcl`` loads only the view's corner), so the
fast view carries the fast corner's delays. Read in the committed files, the
first clock-to-output arc of the fast view gives 290 to 402 ps over its load
index, against 503 to 744 ps in the slow view.

5. Against release 1.3
----------------------

The table compares the sign-off figures of release 1.3 (``e13p``) with
those of the grade (``g2``). Power is the sign-off workload at TT at each
grade's own period.

=================================  ==============  ==============
Figure                             1.3 (0.870 ns)  2.0 (0.8 ns)
=================================  ==============  ==============
Setup, SS                          +9.67 ps        +4.03 ps
Hold, FF                           +7.69 ps        +8.73 ps, FF
Worst slew                         281 ps          299 ps
SLVT share of cells                16.6%           22.8%
Placed cells                       82,188          81,408
Standard-cell area                 15,037 um2      15,064 um2
Power, workload at TT              182.6 mW        197.9 mW
Static IR drop, worst rail         2.28%           2.45%
=================================  ==============  ==============

6. Clean run of all five configurations
---------------------------------------

Run ``cln8`` ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` once, without a
break, in a clean clone of commit ``92e24f0`` with ``build/`` linked to an
empty folder and the lock beside the clone. It built releases 1.0 to 1.3 and
the grade from RTL, ran the own checks and views of each, and ran the five
sign-offs two at a time, in 178 minutes, and make ended with status 0:

.. code-block:: text

   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cgp-eco: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cgp-eco12: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF OPEN cgp-eco13 (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cgp_g125: 30 passed; not applicable: antenna, levels, faults, record

``lock`` passed in all five. Release 1.3 is open only on ``cells_added`` and
``cells_removed``, its two tool rows in ``signoff/pending``. The figures that
``--record`` wrote left ``runs/signoff.csv`` unchanged, so every recorded
figure of the five configurations came out as committed (setup +10.04,
+9.90, +9.76, +9.67 and +4.03 ps; hold +4.94, +10.12, +7.61, +7.69 and
+8.73 ps). The own checks of all five layouts (scan shift, four-state reset,
layout figures, latency and L2 rate, withdrawn shape, views, and the spare
check where a release has spares) passed in the same run. The DEFs of the clone equal those of the working build byte
for byte (MD5 ``bc78ac7d``, ``892f085a``, ``93acd76b``, ``1b25b622`` and
``f68635c2``). This run replaces the partial evidence of ``cln7`` (the grade
alone) and ``sdc0`` (the ``sdc`` group of release 1.0) for the sign-offs of
releases 1.0 to 1.3 after the functional constraints became a variable of
``signoff/cgp.common.toml``.

After the run, ``make equiv equiv-eco equiv-eco12 equiv-eco13 equiv-g125``
in the same clone found each of the five routed netlists equivalent to its
release's RTL (116 s for the five), beside the ``equiv`` group of sign-off,
which passed 6 of 6 items in each configuration.

7. What failed or was not checked
---------------------------------

* A1 to A3 ran the stages by hand with temporary copies of the hooks, so
  only G1 and G2 can be rebuilt with ``make``.
* The grade closes with 4.03 ps of setup slack and 8.73 ps of hold slack,
  the latter into a table macro whose hold time comes from its typical
  view alone. The useful skew that closed the miss input and the filter
  read moves the clock of the port registers, whose skew to the mean
  arrival reads 15.2 ps of 40 in ``g2`` (27.0 ps in ``g1``).
* The fault of release 1.3 that clears STATUS bit 1 for the edge after a bad
  completion still passes the locked bench.
