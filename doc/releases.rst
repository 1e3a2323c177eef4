==================
Roseg-CGP releases
==================

1 Releases
==========

Roseg-CGP is released as one flat block, ``cgp``, on ASAP7 with 36 SRAM
macros. Release 1.0 is the layout closed at 1.15 GHz. Releases 1.1, 1.2 and
1.3 are changes made on the routed database of the release before, the last
of them in metal only. Release 2.0 is the RTL of 1.3 laid out anew for
1.25 GHz in the same outline and pins, and release 2.1 its low-power
revision with gated macro and register clocks in the same slot. Releases
2.2 and 2.3 mend the register block's clock crossing by functional ECOs,
2.2 on the routed database of release 2.1 and 2.3 on that of 2.2. Release
2.3 serves both bins of the core and replaces every release before it.

The table lists the releases. A release is named by a commit, since the
repository carries no tag. The commit given is the one that added the
release's sign-off figures to ``runs/signoff.csv``, except for release 1.0,
which ``runs/r10_release.rst`` names as ``bab846e``. That commit adds only
documents to ``e1540fc``, the commit that recorded the sign-off of layout
R26. The verdicts are those of run ``cln8`` for releases 1.0 to 2.0, of
run ``cln9`` for release 2.1, of run ``cln10`` for release 2.2 and of run
``cln11`` for release 2.3. Run ``cln9`` gave the same verdicts for the five
releases before 2.1 (``runs/r16_power.rst``, section 6).

.. csv-table::
   :header: "Release", "Commit", "Built on", "Core clock", "Change", "Verdict", "Record"
   :widths: 8, 10, 12, 10, 34, 16, 10

   "1.0", "``bab846e``", "RTL", "1.15 GHz", "layout R26", "PASS ``cgp``", "R10"
   "1.1", "``03cce6f``", "1.0", "1.15 GHz", "functional ECO, ``thread_prefetch_enable``", "PASS ``cgp-eco``", "R11"
   "1.2", "``30115fa``", "1.1", "1.15 GHz", "spare cells and revision cells", "PASS ``cgp-eco12``", "R12"
   "1.3", "``bd7d50e``", "1.2", "1.15 GHz", "metal only, STATUS bit 1 ``requests_outstanding``, revision 0x13", "OPEN ``cgp-eco13``", "R13"
   "2.0", "``7efdfab``", "RTL of 1.3", "1.25 GHz", "1.25 GHz grade of 1.3", "PASS ``cgp_g125``", "R14"
   "2.1", "``0683e68``", "RTL of 2.0", "1.25 GHz", "gated macro and register clocks, revision 0x21", "PASS ``cgp_lp``", "R16"
   "2.2", "``f545828``", "2.1", "1.25 GHz", "register crossing mended, revision 0x22", "PASS ``cgp_lp``", "R17"
   "2.3", "``2e62315``", "2.2", "1.15 and 1.25 GHz", "write data checked against the fabric reset, revision 0x23", "PASS ``cgp_lp115`` and ``cgp_lp``", "R18"

Run ``cln8`` ran ``make -j2 signoff SIGNOFF_FLAGS=--record`` once, without a
break, in a clean clone of commit ``92e24f0`` with an empty build, in 178
minutes (``runs/r14_grade.rst``, section 6). It built all five releases from
RTL, ran the own checks and views of each, and printed SIGNOFF PASS for
``cgp``, ``cgp-eco``, ``cgp-eco12`` and ``cgp_g125`` and SIGNOFF OPEN for
``cgp-eco13``, which is open only on its two tool rows in
``signoff/pending`` (section 5.3). Every figure that ``--record`` wrote
equals the committed ``runs/signoff.csv``, the own checks of all five
layouts passed, and the five DEFs equal those of the working build byte for
byte. Only SIGNOFF PASS signs a release off, so release 1.3 is not signed
off.

The main sign-off figures of each release are given below, from
``runs/signoff.csv`` and the run table (``runs/index.rst``). Power rests on
the typical-only macro views and is an estimate.

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          1.0         1.1         1.2         1.3         2.0
==============================  ==========  ==========  ==========  ==========  ==========
Sign-off run                    ``clean``   ``eco1``    ``e12b``    ``e13p``    ``g2``
Core clock period (ns)          0.869565    0.869565    0.869565    0.869565    0.8
Setup slack, SS (ps)            +10.04      +9.90       +9.76       +9.67       +4.03
Hold slack, worst corner (ps)   +4.94       +10.12      +7.61       +7.69       +8.73
Synthesized cells               63,734      63,893      64,594      62,808      63,975
Placed cells                    79,413      79,597      82,188      82,188      81,408
Standard-cell area (um2)        14,754.2    14,772.6    15,037.4    15,037.4    15,063.6
Power, workload at TT (mW)      182.35      182.384     182.653     182.6       197.925
Wire length (m)                 1.0592      1.0654      1.0689      1.0697      1.0586
==============================  ==========  ==========  ==========  ==========  ==========

Each release has a picture drawn by ``flow/picture.py`` from its final DEF.
The table names the picture and its target.

=======  ======================================  ======================
Release  Picture                                 Target
=======  ======================================  ======================
1.0      ``doc/images/cgp_layout.png``           ``make picture``
1.1      ``doc/images/cgp_layout_1.1.png``       ``make eco-picture``
1.2      ``doc/images/cgp_layout_1.2.png``       ``make eco12-picture``
1.3      ``doc/images/cgp_layout_1.3.png``       ``make eco13-picture``
2.0      ``doc/images/cgp_layout_2.0.png``       ``make g125-picture``
2.1      ``doc/images/cgp_layout_2.1.png``       ``make lp-picture``
2.2      ``doc/images/cgp_layout_2.2.png``       ``lp22-picture`` at ``f545828``
2.3      ``doc/images/cgp_layout_2.3.png``       ``make lp23-picture``
=======  ======================================  ======================

2 Release 1.0
=============

2.1 Change
----------

Release 1.0 is layout R26, closed at 1.15 GHz (SS, 0.63 V, 100 C) with
about 80,000 placed cells and 36 SRAM macros. RTL freeze is at commit
``8c17db0``. The call-graph table is rebanked on pairs of 256x64 macros,
because the current memory release withdraws the 256x128 shape
(``doc/rebanked_table.rst``).

2.2 Build
---------

``make gds`` (or ``make``) builds release 1.0 in ``build/flow`` from
committed files: synthesis, every layout stage, its timing ECO stage and
the GDS. It still rebuilds the released database.

2.3 Sign-off
------------

Run ``clean`` signed release 1.0 off from a clean checkout of ``e1540fc``,
and the release run ``rel`` followed on the same build
(``runs/r10_release.rst``, which also holds the target table of the
release). Its sign-off (``signoff/cgp.toml``) still passes, as in run
``cln8``, whose recorded figures equal the committed ones.

2.4 Open points and history
---------------------------

* It keeps the three defects of the register block's clock crossing that
  release 2.3 mends (section 9.1): a write cut by a fabric reset can be
  performed with the data that the reset master drives, whether it waits
  or the reset falls before its first data-phase edge, and a read cut by a
  core reset can end OKAY with reset values.
* The first global route of the routing stage, which only gives repair its
  wire estimates, still ends with 2 overflowed edges. The routes that
  detailed routing and the ECO stage follow end with none
  (``runs/r09_closure.rst``, section 2).
* The worst setup path of releases 1.0 and 1.1 runs through a filter macro,
  whose timing rests on its typical-only view (``runs/r09_closure.rst``,
  section 3, for release 1.0).
* Two sign-off mutants survive, each with a written argument
  (``runs/r08_mutants.rst``).
* The longest ``clk`` chain holds 1,588 flip-flops (``runs/r10_release.rst``,
  section 4).

3 Release 1.1
=============

3.1 Change
----------

Release 1.1 adds ``thread_prefetch_enable`` to CTRL in bits 15:8, one bit
per thread, each reset to 1, so CTRL resets to 0x0000_FF13. A hit enters the
burst generator only when ``prefetch_enable`` and its thread's bit are both
set. A write of the reset value of release 1.0, 0x0000_0013, masks every
thread (``doc/interface.rst``, sections 3.2 and 4).

The change is a functional ECO on the routed database of release 1.0, made
by the scripted stage in ``eco/`` (``doc/eco.rst``) and held to that
database by the ``[frozen]`` table of ``signoff/cgp_eco.toml``. Its repair
added 42 hold buffers and 27 slew buffers, 48 of them outside the change
(``runs/r11_eco.rst``, section 9).

3.2 Build
---------

``make eco-gds`` builds the patched copy, its synthesis and the functional
ECO on the 1.0 database in ``build/eco/``. ``make eco-views``, ``make
eco-test``, ``make eco-own-checks``, ``make equiv-eco`` and ``make
eco-faults`` give its views, tests, own checks, equivalence and the faults
of the change against the patched bench.

3.3 Sign-off
------------

Runs ``eco1``, ``cln3`` and ``cln4`` signed release 1.1 off, the last two
each in one clean ``make signoff`` of releases 1.0 and 1.1
(``runs/r11_eco.rst``, sections 7 and 8, with the target table in section
10).

3.4 Open points and history
---------------------------

* It keeps the three defects of the register block's clock crossing that
  release 2.3 mends (section 9.1): a write cut by a fabric reset can be
  performed with the data that the reset master drives, whether it waits
  or the reset falls before its first data-phase edge, and a read cut by a
  core reset can end OKAY with reset values.
* The sign-off leaves the two mutants of release 1.0 alive, as mutants 15
  and 111. ``make eco-test`` runs the wrap test, which kills mutant 111
  (``runs/r11_eco.rst``, section 7).
* The bench sees only the ports, so it cannot tell a design that performs a
  CTRL write at the third core edge after the first wait state from one that
  performs it at the fourth. The specification allows both
  (``runs/r11_eco.rst``, section 5).
* The longest ``clk`` chain holds 1,595 flip-flops (``runs/r11_eco.rst``,
  section 5).

4 Release 1.2
=============

4.1 Change
----------

Release 1.2 makes the released layout ready for changes in metal only. It
adds 126 clusters of spare cells along the strip (2,394 cells, 1.70% of the
standard-cell area, ``doc/spares.rst``) and a revision field in ID bits 7:0,
read from eight tie-cell pairs, so that ID reads 0x4347_5012
(``doc/interface.rst``, section 3.4). The change is an ECO stage on the
routed database of release 1.1 (``doc/eco_12.rst``).

4.2 Build
---------

``make eco12-gds`` places the spares and revision cells on the 1.1 database
in ``build/eco12/``. ``make check-spares`` checks the spares and revision
cells against the plan, and ``make eco12-spare-timing`` reports the slack of
the control endpoints, the spare flops' clocks and chain links, the
revision read paths and the tie nets against release 1.1. ``make
eco12-views``, ``make eco12-test``, ``make eco12-own-checks`` and ``make
equiv-eco12`` work as for release 1.1.

4.3 Sign-off
------------

Runs ``e12b`` and ``cln5`` signed release 1.2 off (``runs/r12_spares.rst``,
sections 5 and 7, with the target table in section 9).

4.4 Open points and history
---------------------------

* It keeps the three defects of the register block's clock crossing that
  release 2.3 mends (section 9.1): a write cut by a fabric reset can be
  performed with the data that the reset master drives, whether it waits
  or the reset falls before its first data-phase edge, and a read cut by a
  core reset can end OKAY with reset values.
* The spare flops lengthen the longest ``clk`` chain to 1,614 flip-flops, so
  one load takes 1,614 shift cycles. Release 1.3 keeps the chains
  (``runs/r12_spares.rst``, section 4).
* The gated stacks at the east end have no spare flop within the reach,
  since spare flops take only ungated clock leaves. A metal fix there that
  needs a flop uses one up to 79 um away, or the base layers
  (``doc/spares.rst``, section 8).
* The dont-touch marks of the spares and revision cells live in the
  database, which the DEF does not carry, so no check reads them
  (``runs/r12_spares.rst``, section 8).
* The read path of each revision bit held at 0 is cut by the constant and
  not timed (``runs/r12_spares.rst``, section 8).

5 Release 1.3
=============

5.1 Change
----------

Release 1.3 adds STATUS bit 1, ``requests_outstanding``, which reads 1 while
an L2 request holds a tracker slot, so that firmware can stop an idle core's
clock only when no completion can still arrive. The bit is defined in
section 3.5 of ``doc/interface.rst``, and its use is described under
stopping the core clock in ``doc/integration.rst``. The revision field moves
to 0x13, so ID reads 0x4347_5013.

The change is made in metal only on the routed layout of release 1.2, from
30 of its spare cells (``doc/eco_13.rst``). No cell is added, moved or
resized, and 65 nets are rerouted on M2 to M5. The masks M1 to M5 and V1 to
V4 change, while the base layers and V5 to M9 are held, as the ``[frozen]``
table of ``signoff/cgp_eco13.toml`` checks.

.. figure:: images/cgp_layout_1.3.png
   :alt: Floorplan of release 1.3, with the used spares and rerouted nets

   Release 1.3, drawn by ``flow/picture.py`` (``make eco13-picture``) with
   cells coloured by unit, free spare clusters boxed in yellow, the 30 used
   spares in magenta and the 65 rerouted nets in red, without the other
   routing and the supply mesh.

5.2 Build
---------

``make eco13-gds`` runs the spare map and the metal-only stage on the 1.2
database in ``build/eco13/``. ``make eco13-own-checks`` adds the spare check
with the used spares (``make check-spares-13``) and the cell count against
release 1.2 (``make eco13-cells``). ``make eco13-views``, ``make
eco13-test``, ``make equiv-eco13`` and ``make eco13-faults`` work as for
release 1.1.

5.3 Sign-off
------------

Runs ``e13p`` (the layout groups) and ``e13f`` (the function groups)
between them passed every check of release 1.3 except the two cell figures,
and the clean runs ``cln6`` of releases 1.0 to 1.3 and ``cln8`` gave SIGNOFF
OPEN for it (``runs/r13_metal.rst``, sections 5 and 7). Two items are open
in ``signoff/pending``, both faults of the sign-off command. Its
``cells_added`` and ``cells_removed`` figures read 1 each for the revision
pair of bit 0, because they count a cell without nets as absent, so the
tie-high cell that release 1.2 left unconnected counts as added once the
change connects it. ``make eco13-cells`` stands in and finds no cell added,
removed, resized or moved, and the ``[frozen]`` placement and base layers
pass. Run ``tool1`` tried both rows again with the sign-off command at
version 1.6d, and they read 1 and 1 as before.

5.4 Targets
-----------

Release 1.3 met every target below in sign-off runs ``e13p`` and ``e13f``
or, where marked, in its own checks (``make eco13-own-checks``), except the
two cell figures that sign-off miscounts. The figures of release 1.2 are
given in parentheses. The worst setup path starts at a filter macro's read
(``u_filter.u_macro1``, in the report of ``e13p`` in the working build,
``build/signoff/eco13_phys/report.json``), so its slack rests on the
typical-only view and is an estimate.

.. csv-table::
   :header: "Target", "Limit", "Release 1.3", "Status"
   :widths: 26, 26, 38, 10

   "Core clock setup, SS, ``func``", "0.869565 ns, 26 ps uncertainty, 5% OCV", "+9.67 ps worst slack, an estimate (1.2: +9.76)", "met"
   "Hold, FF, TT and SS, both modes", "8 ps uncertainty", "+7.69 ps worst slack, FF (1.2: +7.61)", "met"
   "Fabric clock", "2 ns, 60 ps uncertainty", "within the slack check", "met"
   "Scan shift", "10 ns", "+3.83 ns setup at SS", "met"
   "Port budgets, port-register skew", "at the mean clock arrival", "``sdc`` and ``clocks`` pass, port skew 12.4 ps", "met"
   "Clock slew at registers", "60 ps at typical", "39.3 ps", "met"
   "Slew, capacitance, fanout", "Liberty and SDC limits", "none over, worst slew 281 ps of 320, on the new index tap ``spare_067_nor2_0/B`` (1.2: 242)", "met"
   "Event-to-request latency, no contention", "at most 9 cycles", "6 on the patched RTL and on the routed netlist (own check)", "met"
   "L2 requests per cycle, saturated window", "1.0", "1.000 on the RTL, 1.0 on the routed netlist (own check)", "met"
   "Placed cells", "about 80,000", "82,188, unchanged, 30 spares now used", "met"
   "Macros", "32 x 256x64, 4 x 256x34", "36 placed, 23,971.9 um2", "met"
   "Withdrawn 256x128 shape", "0 in netlist and GDS", "0 and 0 (own check)", "met"
   "Outline", "543.888 x 110.160 um die, fixed at RTL freeze", "unchanged", "met"
   "Static IR drop at the assumed bump array", "at most 3% per rail", "2.28% (16.0 mV), an estimate on typical-only macro views", "met"
   "Signal layers", "M1 to M7, M8 and M9 power only", "none above M7, the change's wires on M2 to M5", "met"
   "DRC, router markers, LVS", "no error beyond a stock block's", "``drc``, ``routing``, ``lvs`` pass, 0 router markers", "met"
   "Scan", "16 chains, full scan", "longest ``clk`` chain 1,614, ``hclk`` chain 73, used flop in its chain, all shift (own check)", "met"
   "Equivalence", "final netlist equal to the RTL", "proved by sign-off (``equiv``, ``rtl``) and by ``make equiv-eco13``", "met"
   "Testbench, coverage, mutants", "sign-off bars", "12 runs pass, 99.2% lines, 98.6% branches, 29 of 30 and 19 of 20 mutants caught (``e13f``, and ``f13`` with the placed STATUS reads)", "met"
   "Faults of the change", "each fails the bench", "8 of 9 fail (``make eco13-faults``, run ``fl15``). Reset value 1 is not visible at the ports", "1 argued survivor"
   "Hand-off views", "committed LEF and Liberty equal the built ones", "``rebuilt`` passes on ``views/1.3``, port budgets held (own check)", "met"
   "Metal only", "base layers, placement, clock tree, pins and outline of 1.2 kept", "0 changes in 15 frozen items, masks M1 to M5 and V1 to V4 change, V5 to M9 held", "met"
   "ECO size", "0 cells added, removed, resized, moved, nets rerouted within the map's count", "0, 0, 0, 0 by ``make eco13-cells``, 65 nets of 65", "met"
   "ECO size, sign-off's cell figures", "as above", "cells_added 1 and cells_removed 1 for the revision pair of bit 0, which sign-off counts as absent without nets", "open, tool"
   "STATUS bit 1 and revision", "interface specification section 3.5, ID 0x4347_5013", "bench (``+test=tracker``), spare check reads 0x13", "met"
   "Power, workload at TT", "none", "182.6 mW, an estimate", "-"

5.5 Open points and history
---------------------------

* It keeps the three defects of the register block's clock crossing that
  release 2.3 mends (section 9.1): a write cut by a fabric reset can be
  performed with the data that the reset master drives, whether it waits
  or the reset falls before its first data-phase edge, and a read cut by a
  core reset can end OKAY with reset values.
* STATUS bit 1's reset value cannot be seen at the ports, since no read is
  performed while the core reset holds it, so the fault that resets it to 1
  passes the bench (``runs/r13_metal.rst``, section 6).
* The fault that clears STATUS bit 1 for the one edge after a bad completion
  passed the bench of ``runs/r13_metal.rst`` (section 6), because every
  STATUS read started after its settle wait, so none was performed at that
  edge. The bench now places 36 reads on the edges around bad completions,
  the last free and the first take, and the fault fails it
  (``runs/r15_status_reads.rst``).
* The wait of 64 core cycles in the firmware sequence before the core clock
  is stopped is derived from the specification, and no bench runs the
  sequence (``runs/r13_metal.rst``, section 8).
* The used flop and read registers capture new values in scan, so the
  chip's test patterns must be generated again from the netlist of release
  1.3 (``doc/eco_13.rst``, section 7).
* The index taps buffer only nets with less than 300 ps of slack, and the
  unbuffered tap on ``net29514`` now has the block's worst slew, 281 ps of
  320 at SS (``runs/r13_metal.rst``, sections 2 and 5).
* The equivalence proof needs the used spare flop named as its RTL register
  (``tools/equiv.py --rename``), since the checker found no relation between
  the registers without it (``runs/r13_metal.rst``, section 3).
* The read path of each revision bit held at 0 (bits 2, 3, 5, 6 and 7 of
  0x13) is cut by the constant and not timed. Bit 0's select path is timed
  from release 1.3 on.

6 Release 2.0
=============

6.1 Change
----------

Release 2.0 is the 1.25 GHz grade of release 1.3. It has the same RTL,
ports, register map and ID (0x4347_5013), laid out anew for a core clock of
0.8 ns at the same SS corner (``signoff/cgp_g125.toml``). It keeps the
outline, pin shapes, pin order and macro set of release 1.3, so it takes the
same slot on the chip. Its base layout holds spare clusters and revision
cells by the rule of the release 1.2 plan, 16 scan chains and the clock
gates of 1.3. The router's higher effort, a lower price of area and up to
40 ps of useful skew in the clock tree close it, with no change to the RTL
(``runs/r14_grade.rst``).

6.2 Build
---------

``make g125-gds`` builds release 2.0 in ``build/g125/``: synthesis at
0.8 ns, every layout stage with the grade's settings, the spares, the
revision cells and the pins of release 1.3. The targets below go with it.

======================  ==================================================================
Target                  Result
======================  ==================================================================
``g125-views``          hand-off views, copied to ``views/2.0/`` by ``g125-views-commit``
``g125-own-checks``     own checks of release 1.0 with the spare check
``equiv-g125``          equivalence of the routed netlist with the RTL of release 1.3
``g125-classes``        worst setup path of each class at the stage ``G125_CLASS_STAGE``
``g125-picture``        the picture of the layout
``g125-sdc``            check that ``constraints/cgp_g125_func.sdc`` is what
                        ``scripts/grade_sdc.py`` writes
======================  ==================================================================

6.3 Sign-off
------------

Run ``g2`` signed release 2.0 off with ``--record``, the clean run ``cln7``
repeated it from an empty build, and ``cln8`` signed it off beside the other
four releases (``runs/r14_grade.rst``, sections 4 and 6). Release 2.0 has no
open sign-off item.

6.4 Targets
-----------

Release 2.0 met every target below in sign-off run ``g2`` or, where marked,
in its own checks (``make g125-own-checks``). The figures of release 1.3
are given beside it. Hold at FF ends at a table macro whose hold time comes
from its typical view alone, so that margin is an estimate, as are the drop
and the power.

.. csv-table::
   :header: "Target", "Limit at 1.25 GHz", "Release 2.0", "Release 1.3", "Status"
   :widths: 20, 24, 26, 20, 10

   "Core clock setup, SS, ``func``", "0.8 ns, 26 ps uncertainty, 5% OCV", "+4.03 ps", "+9.67 ps at 0.869565 ns", "met"
   "Hold, FF, TT and SS, both modes", "8 ps uncertainty", "+8.73 ps, FF, an estimate", "+7.69 ps", "met"
   "Port budgets", "event 358.8, miss 322.0, L2 400.2, AHB 800 ps", "``sdc`` and ``clocks`` pass, port skew 15.2 ps", "390, 350, 435, 800 ps", "met"
   "Slew, capacitance, fanout", "Liberty and SDC limits", "none over, worst slew 299 ps of 320", "281 ps", "met"
   "SLVT share", "at most 32% of cells (own check)", "22.8%", "16.6%", "met"
   "Event-to-request latency", "at most 9 cycles", "6 (bench and routed netlist)", "6", "met"
   "L2 requests per cycle", "1.0", "1.0", "1.0", "met"
   "Placed cells", "at most 160,000", "81,408", "82,188", "met"
   "Macros", "36", "36, 23,971.9 um2", "36", "met"
   "Die area, drop-in", "59,915 um2, outline, pins and pin order of 1.3", "59,914.7 um2, ``frozen`` 4 of 4", "-", "met"
   "Static IR drop", "at most 3% per rail, macros at 1.522 and 0.979 mW", "2.45%, an estimate", "2.28%", "met"
   "Signal layers", "M1 to M7", "none above M7", "none above M7", "met"
   "DRC, router markers, LVS", "no error", "``drc``, ``routing``, ``lvs`` pass", "pass", "met"
   "Equivalence", "final netlist equal to the RTL", "sign-off ``equiv``, ``rtl``, ``make equiv-g125``", "proved", "met"
   "Testbench, coverage, mutants", "sign-off bars", "12 runs pass, 99.2% lines, 98.6% branches, 29 of 30 and 19 of 20 mutants (``g2``, and ``f20`` with the placed STATUS reads)", "same", "met"
   "Spares and revision", "plan of 1.2 re-derived, revision 0x13", "137 clusters, 2,606 cells, 0x13 (own check)", "126 clusters", "met"
   "Power, workload at TT", "none", "197.9 mW, an estimate", "182.6 mW", "-"

The scan check of the working build (``build/g125/checks/scan.txt``) reads
a longest ``clk`` chain of 1,597 flip-flops and an ``hclk`` chain of 77.

6.5 Open points and history
---------------------------

* It keeps the three defects of the register block's clock crossing that
  release 2.3 mends (section 9.1): a write cut by a fabric reset can be
  performed with the data that the reset master drives, whether it waits
  or the reset falls before its first data-phase edge, and a read cut by a
  core reset can end OKAY with reset values.
* The grade closes with useful skew in its clock tree, so its port
  registers sit 15.2 ps from the mean arrival against the 40 ps limit. Its
  tightest classes are the miss input's wire to the collectors and the
  filter read into the arbiter (``runs/r14_grade.rst``, sections 1 and 7).
* The three closure attempts A1 to A3 before the first build ran the stage
  scripts by hand, so only the builds G1 and G2 are made by ``make``
  (``runs/r14_grade.rst``, section 7).
* The free-run search that places the grade's spares and revision pairs
  (``take_space`` in ``flow/grade_g125.tcl``) repeats the one of the release
  1.2 stage (``eco/eco_12.tcl``). The stage of release 1.2 was left as it is
  so that release 1.2 rebuilds unchanged.
* Synthesis keeps each revision net (``SYNTH_KEEP_REVISION``), so every
  bit's tie cell drives its read logic (``tools/README.rst``, section 2).

7 Release 2.1
=============

7.1 Change
----------

Release 2.1 is the low-power revision of the 1.25 GHz grade. Its ports,
register map and behaviour at every port, cycle for cycle, are those of
releases 1.3 and 2.0, and its ID reads revision 0x21 (0x4347_5021). Each
table bank-way pair and each filter macro takes its clock through a clock
gate with a clock buffer after it, and 105 more gates clock 4,808 register
bits only when they load (``eco/rtl_21.patch``, ``eco/rtl_21_regs.patch``,
section 10.1 of the specification). The bench is that of release 1.3 with
the expected ID changed (``eco/test_21.patch``). The layout is new, in the
outline, pins, pin order and straps of release 2.0, with spares, revision
cells and 16 scan chains by the rules of 2.0 (``signoff/cgp_lp.toml``,
``runs/r16_power.rst``).

7.2 Build
---------

``make lp-gds`` builds the layout of release 2.1 in ``build/lp/``, which is
the base of releases 2.2 and 2.3. ``make equiv-lp``, ``make macro-clock-lp``
and ``make lp-picture`` still serve it. Its views, own checks, power
breakdown and sign-off were made by the targets of commit ``d7d2859``
(``lp-views``, ``lp-own-checks``, ``power-lp``, ``lp-signoff``), and
``signoff/cgp_lp.toml`` now names release 2.3.

7.3 Sign-off and targets
------------------------

Run ``cln9`` signed release 2.1 off with ``--record`` in a clean clone,
beside the other five releases. The figures of release 2.1 and its runs are
in ``runs/r16_power.rst`` and in the README. Against release 2.0 it draws 86.8 mW instead of 197.9 mW in
the workload at TT, 9.53 mW of it in the standard cells instead of 19.4 mW,
with +5.24 ps of setup and +11.77 ps of hold.

7.4 Open points and history
---------------------------

* It keeps the three defects of the register block's clock crossing that
  release 2.3 mends (section 9.1): a write cut by a fabric reset can be
  performed with the data that the reset master drives, whether it waits
  or the reset falls before its first data-phase edge, and a read cut by a
  core reset can end OKAY with reset values.
* The macro power is the figure of a typical-only view that charges every
  clock edge, so the saving on silicon is smaller and unknown.
* The power figures rest on the workload of the locked bench. No power run
  at the table's stated rate of one lookup and one update per cycle was
  made (design review, finding 82).
* The RTL of release 2.1 is not proved equal to that of release 2.0, since
  the macro and register clocks differ. The locked bench, the RTL assertion
  and the macro clock check stand for it.
* Layouts P1 to P3 came before L21 (``runs/r16_power.rst``, section 3), and
  only L21 is made by ``make``.

8 Release 2.2
=============

8.1 Change
----------

Release 2.2 mends two defects of the register block's clock crossing, which
releases 1.0 to 2.1 keep. In those releases the write data register is
loaded when the request rises, so a write that waits behind the previous
handshake and is cut by a fabric reset can take the data that the reset
master drives. The read data register is loaded at every core edge at which
the request synchronizer reads 1 and ``ack`` is low, which a core reset
brings about, so a read cut by a core reset can end OKAY with reset values.
Release 2.2 takes the write data at the first edge of the data phase, loads
no request field while the fabric reset is high, and performs no access
while the core reset is high (``eco/rtl_22.patch``, sections 6 and 8.1 of
the specification). Its ID reads revision 0x22 (0x4347_5022), and its bench
adds a sweep of each reset over such accesses (``eco/test_22.patch``).

The change is a functional ECO on the routed database of release 2.1
(``eco/lp22.mk``): 152 logic cells and the register ``u_regs.data_phase``
added, 184 cells removed and 50 pins changed, with the revision halves of
bits 0 and 1 that no longer drive left in place without a net. The
placement, clock tree, spares, scan chains and slot of release 2.1 stay
but for the change.

8.2 Build
---------

``make lp22-gds`` builds release 2.1's layout and the ECO on it in
``build/lp22/``, which is the base of release 2.3. ``make equiv-lp22`` and
``make macro-clock-lp22`` still serve it. Its views in ``views/2.2/``, its
picture, own checks, power breakdown and sign-off were made by the targets
of commit ``f545828`` (``lp22-views-commit``, ``lp22-picture``,
``lp22-own-checks``, ``power-lp22``, ``lp22-signoff``), and
``signoff/cgp_lp.toml`` now names release 2.3.

8.3 Sign-off and targets
------------------------

Run ``e22`` signed release 2.2 off with ``--record`` on the working build
(``runs/r17_crossing.rst``), with +3.40 ps of setup, +12.21 ps of hold and
86.85 mW in the workload at TT, 9.54 mW of it in the standard cells. Run
``cln10`` built it again in a clean clone of ``f545828`` with release 2.0,
printed SIGNOFF PASS ``cgp_lp`` and ``cgp_g125``, recorded the same
figures, and gave the same final DEFs as the working build.

8.4 Open points and history
---------------------------

* It keeps one defect of the register block's clock crossing that release
  2.3 mends (section 9.1): a write whose first data-phase edge samples
  ``hresetn`` low is performed with the data that the reset master drives
  from the fall.
* The other open points of release 2.1 (section 7.4) hold for release 2.2.
* A new layout of the mended RTL (N22) missed setup by 18.6 ps on the
  counters' carry chains, which is why the mend is an ECO.

9 Release 2.3
=============

9.1 Change
----------

Release 2.3 mends the last defect of the register block's clock crossing
that release 2.2 keeps. A master that is reset with the fabric can drive
other data on ``hwdata`` as soon as ``hresetn`` falls, and release 2.2
still performs a write whose first data-phase edge samples ``hresetn`` low,
with the data taken at that edge. Release 2.3 raises a write's request only
once the fabric reset synchronizer shows that this edge sampled ``hresetn``
high, two hclk edges after the data is taken, so an isolated write ends two
hclk cycles later than before and reads keep their timing
(``eco/rtl_23.patch``, sections 6 and 8.1 of the specification, sections
3.2, 3.5 and 4 of the interface specification). Its ID reads revision 0x23
(0x4347_5023). Its bench moves the edges of a performed write to the new
rule and adds a sweep of fabric resets that fall at steps through a write's
data phase (``eco/test_23.patch``).

The change is a functional ECO on the routed database of release 2.2
(``eco/lp23.mk``): 97 logic cells and the registers ``u_regs.data_late``,
``u_regs.data_check`` and ``u_regs.data_good`` added, 96 cells removed and
12 pins changed, with the output of revision bit 0 moved back to its
tie-high cell. The new registers are placed beside spare flops of ``hclk``
and stitched into scan chain 15. The placement, clock tree, spares and
slot of release 2.1 stay but for the change and the repair after it.

Release 2.3 serves both bins. It is signed off at the limits of the
low-power 1.25 GHz grade (``signoff/cgp_lp.toml``) and at those of the
1.15 GHz bin in the slot of release 1.3 (``signoff/cgp_lp115.toml``), on
the same layout and views.

9.2 Build
---------

``make lp23-gds`` builds the layouts of releases 2.1 and 2.2 and the ECO on
them in ``build/lp23/``. ``make lp23-views`` (copied to ``views/2.3/`` by
``lp23-views-commit``), ``make lp23-own-checks`` (with
``check-spares-lp23``, ``check-slot-lp23`` and ``check-gates-lp23``),
``make equiv-lp23``, ``make power-lp23``, ``make macro-clock-lp23``,
``make lp23-test`` and ``make lp23-picture`` go with it. ``make
lp23-signoff`` runs ``signoff/cgp_lp.toml``, and ``make lp115-signoff``
runs ``signoff/cgp_lp115.toml`` after ``check-gates-lp115``, the netlist
check at 0.87 ns, and ``check-views-lp115``, the views against the budgets
of the 1.15 GHz bin.

9.3 Sign-off and targets
------------------------

Runs ``e23`` and ``e23s`` signed release 2.3 off with ``--record`` on the
working build (``runs/r18_write_check.rst``). At 1.25 GHz (``cgp_lp``) it
has +2.97 ps of setup, +12.21 ps of hold and 86.90 mW in the workload at
TT, 9.58 mW of it in the standard cells. At 1.15 GHz (``cgp_lp115``) it
has +47.08 ps of setup, +12.21 ps of hold and 80.99 mW. The own checks of
layout E23, the netlist bench at both core periods and the equivalence of
the routed netlist passed. Run ``cln11`` built the release again in a clean
clone of ``2e62315``, printed SIGNOFF PASS ``cgp_lp`` and ``cgp_lp115``,
recorded the same figures, and gave the same final DEFs as the working
build.

9.4 Open points and history
---------------------------

* The open points of release 2.1 (section 7.4) hold for release 2.3, but
  for the defects of the crossing.
* A write's data phase is two hclk cycles longer than in the releases
  before, which a fabric that times out register writes must allow for.
* The Liberty views are written with the constraints of the 1.25 GHz grade.
  Written with those of the 1.15 GHz bin they differ only in the
  ``minimum_period`` of ``clk`` (run ``v115``), so one set serves both bins.

10 Common targets
=================

The targets below serve every release.

========================  ======================================================================
Target                    Result
========================  ======================================================================
``make kit``              copy of the ASAP7 kit without the withdrawn shape, from which every
                          step reads macros
``make python-packages``  ``pytest`` and KLayout's ``klayout`` module, installed with
                          ``python3 -m pip install`` when missing
``make signoff``          layouts, own checks, views and the whole sign-off of the seven
                          configurations. With ``make -j2`` two sign-off runs go side by side,
                          which one run's 15 GB allows. ``SIGNOFF_FLAGS`` takes ``--record``
                          or ``--release``.
``make ci``               the test command, which ``.ci/run`` calls
``make flow-check``       the flow's own bars: overflow, router markers, limits and
                          unconstrained paths
``make correlate``        the layout session's timing against a sign-off run's parasitics
========================  ======================================================================

Each release has the targets of release 1.0 under its own prefix
(``eco-``, ``eco12-``, ``eco13-``, ``g125-``, ``lp23-``), and the equivalence targets
take it as a suffix (``equiv-eco``). ``make test`` runs the reference
model's tests, the tests of the own checks, every testbench run and the
counter wrap test. Its release forms run the patched model's tests, every
testbench run and the wrap test with its hand-made mutants in the patched
copy. The own checks are scan shift, four-state reset, layout figures,
netlist latency and L2 rate, the withdrawn shape and the views against the
port budgets, from release 1.2 on the spares and revision cells against
the plan, for release 2.0 the slot check against release 1.3
(``make check-slot-g125``), and for release 2.3 the slot check against 2.0
and the macro clock check. The views targets build the hand-off views in
each release's ``views`` folder under ``build/``, and the ``-commit``
targets copy the LEF and Liberty into ``views/`` and ``views/1.1/`` to
``views/2.3/``.

``make ci`` runs the tests, the function groups of the seven sign-off
configurations, the 1.0 layout with its flow checks, early sign-off and
equivalence, and the ECO stages of releases 1.1 and 1.2 with their
frozen-table checks. It also runs the metal-only stage of release 1.3,
which fails on a router marker, an antenna violation or negative slack,
for release 2.0 the check of its generated constraints, its function
groups and its synthesis at 0.8 ns, and the function groups of release
2.3 in both bins and its synthesis. It leaves out the grade's layout, the
GDS, the own checks, the views, the spare timing, the equivalence of the
ECO netlists, the faults of the changes and the sign-off of the routed
layouts, which ``make signoff`` and the named targets run. Make redoes a
stage when the content of one of its inputs changes, and ``build/`` may be
a link.
