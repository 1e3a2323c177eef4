R12 Release 1.2: spare cells and revision field
================================================

Release 1.2 adds 126 spare clusters and a revision field in ID bits 7:0 to
the routed layout of release 1.1 (``doc/eco_12.rst``, ``doc/spares.rst``,
``doc/interface.rst`` section 3.4). The stage (``make eco12-gds``) ran on the
database of release 1.1, which ``make gds`` and ``make eco-gds`` rebuilt from
committed files with the DEF and netlist of release 1.1 byte for byte as
before (``892f085a...`` for its DEF). The figures below come from that build
on this machine (15 cores, eight threads for each layout step), from the
stage's reports under ``build/eco12/flow/reports``, from the own checks, from
``make eco12-spare-timing`` and from the sign-off runs named in each section.

1. Size of the change and the ceilings
--------------------------------------

``eco/cone_patch.py`` compared the resynthesized patched RTL (64,594 cells
with the 16 revision cells) with the layout netlist of release 1.1 under
8,192 random patterns, with the revision cells taken as free values. Its
report reads:

.. code-block:: text

   changed pins       8      (u_regs.read_data[7:0] D)
   new registers      0
   new logic cells    97     (89 gates, 6 TIELO and 2 TIEHI of the revision cells)
   unread free cells  8      (the unused half of each revision cell)
   nets of the change 257

The ceilings of ``signoff/cgp_eco12.toml`` were written from this report
and the first spare plan (2,404 cells in 126 clusters, 136 of them flops)
before the stage ran with that plan. A trial of the stage (P0) with a
two-cluster test plan in a scratch folder came first, to debug its steps,
and its repair of 34 cells was known when the allowance was chosen.

===================== ============================================================ =======
Goal                  Derivation                                                   Ceiling
===================== ============================================================ =======
``cells_added``       105 cells of the change + 2,404 spares + one repair cell      2,742
                      for each of the 97 logic cells and each of the 136 spare
                      flops' scan links
``cells_removed``     the replaced cones are at most as large as the new logic         97
``nets_rerouted``     3 x (257 cone nets + 126 tie nets + 4 nets for each of the    3,480
                      136 spare flops + 233 repair nets), since the router rewires
                      up to two neighbours of each net that it reroutes
===================== ============================================================ =======

The plan later lost 10 flops (section 3), and the ceilings were left as
derived.

2. First layout and sign-off (P1, e12a)
---------------------------------------

The first layout ``P1`` placed all 2,404 spares and the 16 revision cells.
Repair, held to the 895 nets of the change, changed 197 cells in its first
round and 5 in its second, and the stage ended at +5.27 ps setup and
+12.22 ps hold in its own timing. The whole sign-off ``e12a``
(``signoff run signoff/cgp_eco12.toml``, without ``--record``) passed 30
checks in 44 minutes and failed only ``record``, because
``runs/signoff.csv`` had no row for the new configuration yet. It read
+9.76 ps setup, +8.27 ps hold, 182.67 mW, and 2,451 cells added, 73 removed
and 1,523 nets rerouted against the ceilings. ``make equiv-eco12`` proved the
routed netlist equal to the patched RTL.

3. Spare flop clocks (P1 to P2)
-------------------------------

``make eco12-spare-timing`` on ``P1`` (run ``st1``) showed what sign-off
passed but a later metal fix would inherit. Seven spare flops of the gated
stacks at the east end hung long stubs on the one ungated leaf
``clknet_leaf_226_clk``, whose wire went from 7.8 to 33.3 fF. The clock slew
at their pins reached 84 ps at SS, and the 14 flops already on the leaf
moved by +24.9 ps. Three further layouts were tried in a scratch build:

=====  =====================================================  ===============================================
Run    Rule for a spare flop's clock                          Outcome
=====  =====================================================  ===============================================
P2a    nearest ungated net that no other spare flop has       stopped: the fabric clock has fewer ungated
       taken, clock-gate inputs included                      leaves than its 10 spare flops
P2b    a taken net counts one reach farther away, clock-gate  234 repair cells, mostly hold buffers on the
       inputs at their distance                               scan links of flops on clock-gate inputs
P2c    clock-gate inputs one reach farther away too           leaf 226 still moved by +22.9 ps, and 8 flops
                                                              on gate inputs ran 94 to 136 ps ahead of their
                                                              neighbours
=====  =====================================================  ===============================================

A clock gate's input is ungated but runs about 100 ps ahead of the leaves
behind it, so it was dropped. The plan now gives a cluster flops of a clock
only where an ungated register of that clock lies within the reach (2,394
cells, 126 flops, 1.70% of the standard-cell area), and the stage counts a
leaf that already carries a spare flop one reach farther away. Layout ``P2``
followed. Its spare timing (run ``st2``) reads:

=============================================== ========== ==========
Figure                                          P1 (st1)   P2 (st2)
=============================================== ========== ==========
Spare flops, on leaves                          136, 103   126, 111
Largest clock slew at a spare's CLK, SS (ps)    83.7       45.7
Spares over 60 ps of clock slew                 9          0
Largest arrival change at an existing flop (ps) 24.9       6.35
Leaves whose flops moved by more than 10 ps     2          0
Largest skew to the 20 nearest registers (ps)   30.1       30.1
Largest slack loss of a chain predecessor (ps)  -95.1      -94.2
Predecessors below 0 ps                         0          0
=============================================== ========== ==========

The largest predecessor loss is ``u_regs.request_wdata[4]``, an ``hclk``
register with 455 ps left, whose QN now also drives a spare 47 um away. The
largest skew is that of a spare on an ungated leaf beside gated stack leaves,
and no spare of ``P2`` lies more than 10 ps outside the arrivals of its 20
nearest registers.

4. Final layout (P2)
--------------------

The stage's record of ``P2`` (``build/eco12/flow/reports/eco_changes.txt``)
lists every cell that repair added, with its net and the endpoint of its
worst path (``repair_path`` lines), and
``build/eco12/flow/reports/eco_repair_paths.rpt`` holds the paths through
the nets of the change before each round. No cell that existed before the
stage changed (no ``changed_cell`` line), and no repair cell sits on a tie
net. The table groups the 165 repair cells by the endpoint of their worst
path.

========================================================= ===== =====================================
Repair cells                                              Count Endpoint
========================================================= ===== =====================================
Setup buffers on counter nets that the new read logic     20    ``u_regs.read_data[7:0]`` D
loads
Slew and capacitance buffers on nets of the new cones     6     ``u_regs.read_data[7:0]`` D
Hold buffers on the scan links of spare flops             63    a spare flop's SI
Hold buffers on the links from a spare flop to the next   75    the next flop's SI
flop (2 of them in the second round)
Hold buffer on the predecessor net of ``spare_020``, a    1     ``u_filter.u_macro0.u_macro/wd_in[4]``
functional QN net whose pins changed
========================================================= ===== =====================================

The figures of the stage and its own checks (``make eco12-own-checks``,
``make check-spares``) are:

=============================================== ============= =============
Figure                                          Release 1.1   Release 1.2
=============================================== ============= =============
Placed cells (without taps and fill)            79,597        82,188
Standard-cell area (um2)                        14,773        15,037
Setup and hold, stage timing (ps)               +0.82, +12.99 +4.77, +12.22
Nets rerouted by the stage                      -             1,039
Longest ``clk`` chain, ``hclk`` chain           1,595, 63     1,614, 73
Spare cells found, flops in a chain of theirs   -             2,394, 126
Worst register to a cluster centroid (um)       -             22.00 (23.80)
Worst ungated ``clk`` register to a spare flop  -             22.46 (23.80)
Worst gated ``clk`` register to a spare flop    -             78.52
Revision read from the cells                    0x01 (logic)  0x12
Latency, L2 rate on the routed netlist          6, 1.0        6, 1.0
=============================================== ============= =============

Scan shift, the four-state reset, the layout figures, the withdrawn shape and
the views against the port budgets passed on ``P2``, and ``make equiv-eco12``
proved its netlist equal to the patched RTL.

5. Sign-off of P2 (e12b)
------------------------

The whole sign-off ``e12b`` (``signoff run signoff/cgp_eco12.toml -j 4
--record``) on ``P2`` printed

.. code-block:: text

   SIGNOFF PASS cgp-eco12: 30 passed; not applicable: antenna, levels, faults, record

in 51 minutes, and wrote its row to ``runs/signoff.csv``. The machine used
about 15 GB of memory during the run. The figures against release 1.1 are:

=============================================== ============= =============
Figure                                          1.1 (eco1)    1.2 (e12b)
=============================================== ============= =============
Setup, SS ``func`` (ps)                         +9.90         +9.76
Hold, worst corner (ps)                         +10.12        +7.61 (FF)
Port skew, ``clk`` (ps)                         13.9          12.4
Clock slew at registers, TT (ps)                39.3          39.3
Worst slew (ps, limit 320)                      242           242
IR drop, VDD                                    2.28%         2.28%
Power, workload at TT (mW)                      182.4         182.7
Cells added, removed (ceilings 2,742 and 97)    -             2,404, 73
Nets rerouted (ceiling 3,480)                   -             1,454
Frozen items changed beyond the listed cells    0             0
Lines, branches covered                         99.2%, 98.5%  99.2%, 98.6%
Mutants caught, all and control                 29/30, 19/20  29/30, 19/20
=============================================== ============= =============

Hold fell from +10.12 to +7.61 ps at FF, on ``ev_pc[30]`` to
``u_event_in.head[81]``, a port path outside the change that repair was held
off. It passed the limit as it stood in release 1.0 (+4.94 ps). Sign-off
counts 2,404 cells added where the stage's record lists 2,664 new cells
(105 of the change, 2,394 spares, 165 from repair), so it does not count
every buffer, and either figure is within the ceiling.

6. Bench
--------

``eco/test_12.patch`` checks ID by field after reset and after writes that
would flip every revision bit. On the patched copy all 12 bench runs, the
wrap test and its mutants pass, and the nine faults of release 1.1 are caught
as before. Six revision faults planted by hand in scratch copies (REVISION
0x13, one cell's value flipped, the tie-low model driving 1 or left
undriven, a write to ID decoded as a CTRL write, a writable revision byte)
each failed the bench, the undriven model only in the four-state run of
``tests/run_bench.py``. These faults are not kept as a standing check. The
sign-off mutants leave the same two survivors as releases 1.0 and 1.1,
mutants 15 and 111, with the arguments of R08 and R11, and none of the 50
drawn mutants falls in the revision logic.

7. Clean run and CI
-------------------

Run ``cln5`` was one ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit ``c16143c`` with an empty ``build/``, on this machine. It
rebuilt the three layouts, ran the own checks and built the views of each,
and ran the three sign-offs two at a time, since one run takes about 15 GB
and three side by side would come close to the machine's 47 GB. It printed

.. code-block:: text

   SIGNOFF PASS cgp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS cgp-eco: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF PASS cgp-eco12: 29 passed; not applicable: lock, antenna, levels, faults, record

and exited 0 after 1 h 57 min. ``lock`` had nothing to compare in that
clone's folder, and passed in ``e12b`` from the working tree. Every own check
of the three layouts passed, ``runs/signoff.csv`` and the committed views were
left unchanged, and the DEFs of the three releases were byte for byte those
of the working build. An earlier start of the same command at ``30115fa``
stopped at once, because ``make -j2`` ran the own checks of release 1.0
beside its layout; ``c16143c`` orders them after the GDS.

CI (``.ci/run`` from a clean clone of ``30115fa``, with an empty ``build/``
and HOME) passed in 14 min 29 s while ``cln5`` built its layouts beside it.
It adds the function groups, the ECO stage and the frozen-table check of
release 1.2 to those of the earlier releases.

8. What was not checked
-----------------------

The dont-touch marks of the spares and revision cells are held in the
database, which the DEF does not carry, so no check reads them. The routing
of the tie nets is not checked for a tree form. The read path of each
revision bit held at 0 is cut by the constant and not timed (its select net
meets setup with 272 ps through the bits held at 1). The planted revision
faults were run by hand and are not repeated by make.


9. Targets of release 1.2
-------------------------

Release 1.2 met every target below in sign-off run ``e12b`` or, where marked,
in its own checks (``make eco12-own-checks``). The table stood in the README
until release 1.3.

.. csv-table::
   :header: "Target", "Limit", "Release 1.2", "Status"
   :widths: 28, 24, 38, 10

   "Core clock setup, SS, ``func``", "0.869565 ns, 26 ps uncertainty, 5% OCV", "+9.76 ps worst slack (1.1: +9.90)", "met"
   "Hold, FF, TT and SS, both modes", "8 ps uncertainty", "+7.61 ps worst slack, FF (1.1: +10.12)", "met"
   "Fabric clock", "2 ns, 60 ps uncertainty", "within the slack check", "met"
   "Scan shift", "10 ns", "+3.83 ns setup at SS", "met"
   "Port budgets, port-register skew", "at the mean clock arrival", "``sdc`` and ``clocks`` pass, port skew 12.4 ps", "met"
   "Clock slew at registers", "60 ps at typical", "39.3 ps", "met"
   "Slew, capacitance, fanout", "Liberty and SDC limits", "none over, worst slew 242 ps of 320", "met"
   "Event-to-request latency, no contention", "at most 9 cycles", "6 on the patched RTL and on the routed netlist (own check)", "met"
   "L2 requests per cycle, saturated window", "1.0", "1.000 on the RTL, 1.0 on the routed netlist (own check)", "met"
   "Placed cells", "about 80,000", "82,188, with 2,394 spares (64,594 synthesized)", "met"
   "Macros", "32 x 256x64, 4 x 256x34", "36 placed, 23,971.9 um2", "met"
   "Withdrawn 256x128 shape", "0 in netlist and GDS", "0 and 0 (own check)", "met"
   "Outline", "543.888 x 110.160 um die, fixed at RTL freeze", "unchanged, 68.8% placed", "met"
   "Static IR drop at the assumed bump array", "at most 3% per rail", "2.28% (16.0 mV), an estimate on typical-only macro views", "met"
   "SLVT share", "at most 32% of cells", "16.6% (own check)", "met"
   "Signal layers", "M1 to M7, M8 and M9 power only", "none above M7", "met"
   "DRC, router markers, LVS", "no error beyond a stock block's", "``drc``, ``routing``, ``lvs`` pass, 0 router markers", "met"
   "Scan", "16 chains, full scan", "longest ``clk`` chain 1,614, ``hclk`` chain 73, spare flops included, all shift (own check)", "met"
   "Equivalence", "final netlist equal to the RTL", "proved by sign-off (``equiv``, ``rtl``) and by ``make equiv-eco12``", "met"
   "Testbench, coverage, mutants", "sign-off bars", "12 runs pass, 99.2% lines, 98.6% branches, 29 of 30 and 19 of 20 mutants caught", "met"
   "Hand-off views", "committed LEF and Liberty equal the built ones", "``rebuilt`` passes on ``views/1.2``, port budgets held (own check)", "met"
   "Frozen layout", "ports, pins, pin order, outline, placement, clock tree of 1.1 kept", "0 changes beyond the 199 listed cells (126 spare flops, 73 removed gates)", "met"
   "ECO size", "ceilings derived before the stage ran", "2,404 cells added of 2,742, 73 removed of 97, 1,454 nets rerouted of 3,480", "met"
   "Spare clusters", "every register within the 23.8 um reach", "126 clusters, worst register 22.00 um from one (``make check-spares``)", "met"
   "Revision field", "ID bits 7:0 from the revision cells", "reads 0x12 from 8 abutting pairs (``make check-spares``, bench)", "met"
   "Power, workload at TT", "none", "182.7 mW", "-"
