R11 Release 1.1: functional ECO on the released layout
======================================================

Release 1.1 adds ``thread_prefetch_enable`` in CTRL bits 15:8 (``doc/eco.rst``,
``doc/interface.rst`` section 3.2). The change was made by the scripted ECO
stage (``make eco-gds``) on the routed database of release 1.0, which ``make
gds`` rebuilt unchanged from committed files. ``eco/`` holds the RTL change
and the test change as patches, which make applies to a copy under
``build/eco/src``. The sign-off configuration ``signoff/cgp_eco.toml`` takes
the limits of release 1.0 (``signoff/cgp.limits.toml``), the patched bench and
a ``[frozen]`` table that holds the ECO layout to the released one.

The figures below come from the ECO layout ``E1`` that ``make eco-gds`` built
from committed files on the build of commit ``985ee23``, from the layout
session's reports under ``build/eco/flow/reports``, from the partial sign-off
run ``se2`` and from the whole sign-off run ``eco1`` (``signoff run
signoff/cgp_eco.toml --record``) on that layout.

1. Size of the change and the goals
-----------------------------------

``eco/cone_patch.py`` compared the resynthesized patched RTL
(``build/eco/synth/cgp.v``, 63,893 cells) with the layout netlist of release
1.0 under 8,192 random patterns, before the layout was touched. Its report
(``build/eco/flow/reports/cone.txt``) reads:

.. code-block:: text

   changed pins       9      (u_regs.read_data[15:8] D, u_table.result_qualify D)
   new registers      16     (u_regs.cfg_thread_enable[7:0], u_regs.request_wdata[11:4])
   new logic cells    166
   cone nets reused   207
   nets of the change 373

The change is therefore S = 182 cells (166 logic cells and 16 registers) on
373 nets. The ceilings of ``signoff/cgp_eco.toml`` were set from these
figures before the ECO stage first ran:

- ``cells_added`` at most 2 S = 364: the new cells, and repair may add one
  buffer for each of them.
- ``cells_removed`` at most 166: the gates of the replaced cones, which are at
  most as large as the new logic that replaces them.
- ``nets_rerouted`` at most 3 x 373 = 1,119: the nets of the change, and up
  to two neighbours of each that the router rewires.

2. What the stage did
---------------------

The stage's log (``build/eco/flow/eco.log``) and its record
(``reports/eco_changes.txt``) give:

.. code-block:: text

   ECO: 174 logic cells and 16 registers added, 9 pins changed, 75 cells removed
   ECO: 8 clk registers stitched into chain 0 ahead of u_collector.fe_line[1][31]
   ECO: 8 hclk registers stitched into chain 15 ahead of u_regs.hresp
   ECO: 554 nets rerouted      (first routing round)
   ECO: 15 nets rerouted       (second round, after repair on the routed nets)

   added_cell 174   added_register 16   added_repair 69
   changed_cell 16  removed_cell 75     removed_fill 333

The 174 logic cells are the 166 of the cone and 8 port buffers for
``hwdata[15:8]``, which release 1.0 did not read. The 69 repair cells are 27
buffers that design repair added against slew and capacitance and 42 hold
buffers (section 9). The 16 changed cells were resized by repair. Each new
``cfg_thread_enable`` flop hangs on an ungated leaf of ``clk`` beside
``u_regs.cfg_threshold`` and each new ``request_wdata`` flop on the ``hclk``
leaf of the other ``request_wdata`` bits.

3. Frozen check and goals
-------------------------

Sign-off ``frozen`` compared the ECO layout with the released routed DEF
(run ``se2``, and again in ``eco1``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
         ports        0 changes
         pins         0 changes
         pin_order    0 changes
         outline      0 changes
         placement    0 changes      (frozen.except allows 76: 75 removed cells, 1 moved)
         clock_tree   0 changes      (frozen.except allows 16: the added registers)
         listed       0 frozen.except names that match no change

   cells_added 259 (at most 364)   cells_removed 75 (at most 166)
   cells_resized 16                cells_moved 1 (rebuffer15601, resized by repair)
   nets_rerouted 774 (at most 1,119)

The router counts 774 nets with changed wires, against the 569 nets that the
stage released for rerouting: neighbours of those nets were rewired too.
``make eco-frozen-check`` holds the ``except`` list of ``signoff/cgp_eco.toml``
equal to the stage's record.

4. Timing before and after
--------------------------

============================== ============ ============
Worst slack (ps)               Setup, SS    Hold
============================== ============ ============
1.0, layout session            +4.16        +10.66
1.0, sign-off ``clean``        +10.04       +4.94 (FF)
1.1, layout session            +0.82        +12.99
1.1, sign-off ``eco1``         +9.90        +10.12 (FF)
============================== ============ ============

The layout session's figures are those of the stage's own timing on the
released database and on the ECO's database. Setup at sign-off moved by
0.14 ps. Hold at sign-off rose from +4.94 to +10.12 ps. Section 9 traces the
stage's repair cells: 40 of its 42 hold buffers lie outside the change, one of
them on the worst hold endpoint of the released layout in the stage's own
timing. Shift mode kept +3.83 ns of setup at SS.

5. Own checks and tests on the ECO
----------------------------------

``make eco-own-checks`` passed on the ECO's netlist and layout: scan shift
through all 16 chains (chain 0 of 1,595, chains 1 to 13 of 1,587, chain 14 of
1,588, chain 15 of 63 flip-flops), the four-state reset with the patched
bench, the layout figures (79,597 cells, SLVT 17.1%), the withdrawn shape (0
in netlist and GDS), the views of ``views/1.1`` against the port budgets, and
the latency check on the routed netlist with the patched bench:

.. code-block:: text

   item                       value   limit
   ----------------------------------------
   bench verdict               pass    pass
   measured latency               6       9
   model latency                  6       6
   L2 requests per cycle        1.0     1.0

``make equiv-eco`` proved the routed netlist equal to the patched RTL
(EQUIVALENT, exit 0, 27 s). In the patched copy, 15 model tests and the 12
bench runs pass (``make eco-test``), and the committed cases equal the output
of ``tests/gen_cases.py``.

``make eco-faults`` put nine faults of the change into copies of the patched
RTL and ran the bench on each (``build/eco/faults.txt``; the unfaulted copy
passes):

===================== ===========================================================
Fault                 Result
===================== ===========================================================
bit_ignored           caught by the mask, race and random3 cases
thread_off_by_one     caught by the mask, race and random3 cases
bits_reversed         caught by ``+test=registers`` and the mask, race, random3 cases
sampled_late          caught by the mask case (write D)
both_late             survives, as argued below
both_late_two         caught by the race case (write edge after the fourth)
reset_zero            caught by every run but random2 and random3
read_zero             caught by every run
masks_hit             caught by the mask, race and random3 cases
===================== ===========================================================

``both_late`` makes both enables take effect one core edge late. At the ports
this is a design that performs every CTRL write at the fourth core edge after
the first wait state, which the interface specification allows; zero-delay
simulation performs it at the third. No test at the ports tells the two
apart, and the bench holds the write edge to the third or the fourth, which
catches ``both_late_two``.

6. What failed on the way
-------------------------

- Cones were first matched by structural hashing of the new netlist against
  the layout netlist. Synthesis of the patched RTL is not structurally stable,
  so gates far from the change differed and the match failed. Cones are now
  matched by the values of simulated nets.
- The first random patterns were correlated, and under them the next state of
  ``u_table.result_qualify`` did not differ, so the thread-bit select was
  missed. Each register, macro output and port now draws its own value, and a
  register whose cone reads a new register counts as changed whatever the
  values say.
- The first ECO layout missed setup by 280 ps. New cells started at the mean
  of all the pins of their nets, the core reset's pins along the whole strip
  included, and a scan link of ``u_burst.queue`` was stretched across the
  block. New cells now start at the mean of nets of at most 16 pins, and the
  new registers of each clock go into one chain as one segment.
- Detailed placement found overlaps where fill was put back under new cells.
  Fill under a new cell is now removed before placement and completed after
  routing.
- A partial sign-off of an earlier ECO layout passed lock, size, placement,
  structure, grid, crossings, frozen, lvs, equiv, macros, slack, parasitics
  and corners, and failed ``electrical`` on ``port_buffers``: ``hwdata[15:8]``
  drove the new flops without a buffer. The stage now gives each new load of an
  input port a port buffer.
- The first stitch could put a new register behind a synchronizer's first
  stage (design review finding 28). The segment now goes ahead of a flop whose
  chain predecessor is neither a synchronizer's first stage nor its functional
  source.
- The first patched bench passed the fault that samples the thread bit one
  cycle after ``prefetch_enable``. The mask case gained write D, and the race
  check holds the write edge to the third or fourth core edge after the first
  wait state.

7. Sign-off
-----------

The whole sign-off ``eco1`` (``signoff run signoff/cgp_eco.toml --record``,
69 minutes with four jobs beside other runs) passed every check of the ECO's
configuration:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 15 (all): cgp_pkg.sv:97: u_context.key[4] inverted
         note: survivor 111 (control): cgp_regs.sv:224: u_regs.counter[123] stuck at 0
   PASS  goals        7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=63893 cell_area_um2=14773 wire_length_um=1.0654e+06
            power_mw=182.38 setup_slack_ns=0.009904 hold_slack_ns=0.010116
   SIGNOFF PASS cgp-eco: 30 passed; not applicable: antenna, levels, faults, record

Coverage reads 99.2% of lines and 98.5% of branches, and the mutants 29 of 30
and 19 of 20 (control). The two survivors are those of release 1.0 (R08):
mutant 15 inverts a tag bit that is only compared with tags inverted alike,
and mutant 111 holds bit 27 of UPDATES_WRITTEN, which the wrap test of ``make
eco-test`` catches in the patched copy. IR drop is 2.28% (VDD) and 2.24%
(VSS), the worst slew 242 ps of 320, clock slew 39.3 ps, port skew 13.9 ps.

8. Clean runs and CI
--------------------

After ``eco1``, ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean
checkout of commit ``4018d19`` with an empty ``build/`` (run ``cln2``), after
``pytest`` had been uninstalled. Make installed ``pytest`` itself. The 1.0 part printed

.. code-block:: text

   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, levels, faults, record

with ``runs/signoff.csv`` unchanged by ``--record`` (``record`` is not
applicable when it writes). The ECO stage, the frozen-table check, the own
checks and the views followed and passed; the 1.0 and ECO DEFs were byte for
byte those of ``E1``'s build. The ECO's sign-off then failed every check at
once with "there is no file build/eco/design.json": ``eco-signoff`` did not
depend on the patched copy's design description, which only ``eco-test`` and
``eco-function`` had made in the working build. Commit ``d0cbd90`` adds the
prerequisite. ``make eco-signoff SIGNOFF_FLAGS=--record`` was then rerun on the clean
build with that fix (75 minutes) and printed

.. code-block:: text

   SIGNOFF PASS cgp-eco: 30 passed; not applicable: antenna, levels, faults, record

writing the same 16 figures to ``runs/signoff.csv`` as ``eco1``. Both
configurations are signed off and recorded from one clean build, in two make
calls.

One uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` then ran from a
clean clone of commit ``353d0b4`` (run ``cln3``), with an empty ``build/`` and
after ``pytest`` had been uninstalled again; make installed it. It rebuilt
release 1.0 and the ECO, ran the own checks on both layouts and built both
sets of views, and printed, in this order,

.. code-block:: text

   SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS cgp-eco: 30 passed; not applicable: antenna, levels, faults, record

and exited 0 after 3 h 3 min of wall time (14:07 to 17:10 UTC, 15 cores and 48
GiB, eight threads a layout step, four sign-off jobs, nothing else running).
The 1.0 part ended after 93 minutes, and the ECO (synthesis, layout, own
checks, views and its sign-off) took the other 90. ``runs/signoff.csv`` stayed
byte for byte as committed: both verdicts recorded the figures already in it
(1.0: setup +10.04 ps, hold +4.94 ps; 1.1: setup +9.90 ps, hold +10.12 ps,
cell area 14,773 um2, power 182.38 mW). The ECO's own checks (scan shift of
every chain, four-state reset, layout figures, withdrawn shape, latency on the
ECO netlist, views of 1.1) each printed PASS. The DEFs of both releases were
byte for byte those of ``E1``'s build, as in ``cln2``. The ``routing`` check
alone took 44 minutes in the 1.0 run and 56 in the ECO run.

After ``cln3`` the own checks were given one shared report writer, the
four-state reset check lost its option to skip a missing netlist, and the
ECO stage's repeated re-placement and repair lines became procs (commits
``9820eb4`` and ``1ce2d5a``). The ECO stage rerun on the working build gave
a DEF and netlist equal byte for byte to ``E1``'s, and a GDS that differs only
in its dates. ``make signoff SIGNOFF_FLAGS=--record`` then ran from a clean
clone of commit ``dce4c53`` with an empty ``build/`` (run ``cln4``, with
``pytest`` installed). It printed the same two verdicts and exited 0 after
3 h 24 min (19:40 to 23:04 UTC on the same machine, nothing else running),
103 minutes of it up to the 1.0 verdict. ``runs/signoff.csv`` stayed as
committed, every own check printed PASS on both layouts, and the DEFs of
both releases were again byte for byte those of ``E1``'s build.

``.ci/run`` installs GNU make when it is missing and ``pytest``, and then
calls ``make ci``. Its first run from an empty ``build/`` and HOME, at
``03cce6f``, failed in the cone finder: the kit's Liberty list in
``eco/eco.mk`` was expanded before the kit existed (fixed in ``b2111b6``). At
``b2111b6`` it passed in 23 minutes, the ECO stage included. It passed again
at ``8f522af`` in 27 minutes (17:29 to 17:57 UTC), with nothing else running,
and at ``cf7f776`` in 26 minutes, alone on the machine of run ``cln3``.

The wall times of these runs are given below. Each ran on a machine of 15
cores and 48 GiB with eight threads for each layout step and four sign-off
jobs. Times on other machines differ.

=======  =====================  ==================================================  ==================================
Run      Commit                 Work                                                Wall time
=======  =====================  ==================================================  ==================================
eco1     build of ``985ee23``   whole sign-off of ``E1``, beside other runs         69 min
cln2     ``4018d19``            ``make gds``: the 1.0 database and GDS              about 8 min
cln2     ``4018d19``            the ECO's synthesis and layout                      about 4 min
cln2e    ``4018d19`` build      ``make eco-signoff`` with the fix of ``d0cbd90``    75 min
cln3     ``353d0b4``            whole ``make signoff`` of both releases             3 h 3 min (93 min to the 1.0 verdict)
cln3     ``353d0b4``            ``routing`` check alone                             44 min (1.0), 56 min (ECO)
cln4     ``dce4c53``            whole ``make signoff`` of both releases             3 h 24 min (103 min to the 1.0 verdict)
CI       ``b2111b6``            ``.ci/run`` from an empty ``build/`` and HOME       23 min
CI       ``8f522af``            ``.ci/run`` from an empty ``build/`` and HOME       27 min
CI       ``cf7f776``            ``.ci/run`` from an empty ``build/`` and HOME       26 min
=======  =====================  ==================================================  ==================================

The clean run of release 1.0 alone had taken 89 minutes. The flow is
deterministic at its pinned thread count and seed: every clean build gave
DEFs of both releases byte for byte equal to those of ``E1``'s build.

9. Repair cells of the ECO stage
--------------------------------

The stage added 69 cells in repair (``added_repair`` in
``reports/eco_changes.txt``). Design repair (``repair_design -slew_margin
20``) added 27 buffers, ``load_slew60622`` to ``load_slew60648``, against slew
and capacitance. Hold repair (``repair_timing -hold -hold_margin 10``) added
42 ``HB1xp67`` cells, ``hold60649`` to ``hold60682`` in the first round and
``hold60683`` to ``hold60690`` in the second round after routing. Each cell
was traced to the net that it cut, that net's driver, its loads and the
endpoint of the worst hold path through it, and each endpoint's hold slack
was read in the stage's own timing (``flow/open.tcl``, ``hook_extract``) on
the released database and just before the repair round that added the cell.

Most of the repair lies outside the change. 40 of the 42 hold buffers and 8
of the 27 slew buffers sit on paths and nets that the change does not
contain. The table gives the counts by group.

==================================================================  ============  ============
Group                                                               Hold buffers  Slew buffers
==================================================================  ============  ============
C: on a path or net of the change                                   2             19
M: outside the change, slack lowered by the change                  6             0
P: outside the change and untouched by it, within the margins       34            8
Not explained                                                       0             0
Total                                                               42            27
==================================================================  ============  ============

No endpoint of the released database was below the hold margin in the
stage's own timing. Its worst endpoint was
``u_table.gen_bank[3].gen_way[0].u_high.u_macro/wd_in[12]`` at +10.66 ps.
Every endpoint had also met hold at the sign-off of release 1.0 (+4.94 ps at
worst, FF). Two endpoints fell below the margin only after the change's cells
were placed and design repair had run, and both lie outside the change:

- ``u_fabric_reset.reset`` D fell from +18.48 to +8.52 ps, because the eight
  new ``request_wdata`` flops load ``clknet_leaf_2_hclk``, the leaf of its
  clock. The leaf buffer's delay rose from 14.29 to 20.88 ps and the flop's
  hold time from 4.85 to 7.24 ps (``hold60661``).
- ``gen_thread[7].u_stack.gen_entry[10].value[22]`` SE fell from +18.56 to
  +9.48 ps. Design repair changed ``rebuffer5962``, the ``scan_en`` branch
  that drives the 16 new SE pins, from BUFx3 LVT to BUFx5 SLVT, so
  ``scan_en`` reaches the 992 SE pins below it earlier (``hold60672``).

The other 40 hold buffers were added at endpoints that met the margin. The
router's hold repair pads endpoints that meet the margin narrowly, for
coupling and variation, up to a small share of the area, unless it is told to
keep nothing in hand at such endpoints, which takes an option of the router's
own. The stage's log says so for the second round, in which no endpoint
was below the margin and 8 were padded. In the first round 34 buffers were
added for two endpoints below the margin. Of the padded endpoints, two are
the scan links into and out of the new ``clk`` segment in chain 0 (group C,
+10.71 and +12.70 ps). Four are outside the change but were moved by it
(group M): the ``u_fabric_reset.reset`` SI pin on the same ``hclk`` leaf
(+24.65 to +13.85 ps), the ``scan_en`` port ahead of ``rebuffer5962``
(``gen_thread[2].u_stack.fe[7]`` SE, +21.75 to +13.12 ps, two buffers), and
``u_regs.counter[171]`` SI (+18.04 to +14.17 ps), whose launching flop lost a
load when ``_068873_``, a gate of a replaced cone, was removed. The 34 of
group P lie on stack, filter and table paths whose slack the change did not
move (+10.66 to +16.89 ps before repair). They are padding, not fixes.

The padding explains why the 42 cells were added, but not which endpoints
were picked. The router padded endpoints between +10.66 and +16.89 ps and
left others with less slack, such as ``u_filter.buffer_line[13]`` SI at
+12.99 ps, which is the worst hold endpoint of release 1.1 in the stage's
timing, and some 5,000 endpoints under +20 ps. Its measure of coupling and
variation is not reported.

The 8 slew buffers of group P sit on nets that met the 320 ps limit at
sign-off but whose worst slew in the stage's estimate, 256 to 315 ps, was
inside the 20% margin (256 ps) that design repair keeps. ``net23850`` holds
``_091815_/B2``, the worst slew pin of release 1.0 (R09: 314.5 ps in the
stage's estimate, 261.2 ps at sign-off). Its buffer ``load_slew60642`` is
the likely cause of the fall of the worst slew at sign-off from 261 to 242 ps,
which was not checked pin by pin. The stage's own comment that
repair finds only what the change broke, since the released layout met every
limit, therefore does not hold for either repair.

The stage's timing at each step is given below, with the hold margin of
10 ps.

====================================================  ===========  ====================
Point in the stage                                    Worst hold   Endpoints under 10 ps
====================================================  ===========  ====================
Released database (``0_released.odb``)                +10.66 ps    0
New cells placed, before repair                       +8.52 ps     1
After design repair and setup repair                  +8.52 ps     2
After the first round of hold repair                  +12.99 ps    0
After the first routing, before the second round      +12.98 ps    0
Final database                                        +12.99 ps    0
====================================================  ===========  ====================

The rise of hold slack at sign-off, from +4.94 to +10.12 ps, most likely
comes from ``hold60650``, which padded the released layout's worst endpoint in
the stage's timing (the table macro's ``wd_in[12]``) from +10.66 to +32.61 ps,
a path that lies outside the change. The stage's worst endpoint of release
1.1 was second in release 1.0 and was not touched. R09 found the stage's hold
2 to 6 ps optimistic against sign-off. This was not checked: no sign-off
report of release 1.0 that names its worst hold endpoint was at hand, and
``make correlate`` was not run. The layout of release 1.1 was not redone.

If repair were held to the nets of the change, the two endpoints of group M
that fell below the margin (on ``clknet_leaf_2_hclk`` and under
``rebuffer5962``) would stay at +8.52 and +9.48 ps in the stage's timing,
because their nets are not nets of the change.

The figures come from a working build that ``make gds`` and ``make eco-gds``
made at commit ``9e08cbe``, with the ECO stage of commit ``ec91919``, whose
added hooks do nothing for release 1.1. Its ECO log gives the counts of
section 2 and the slacks of section 4. ``scripts/trace_repair.tcl`` wrote one
line for each repair cell from ``6_eco.odb`` (``TRACE_DB=6_eco``), and then
the hold slack of the same endpoints on ``0_released.odb``. The slacks after
the cells were added, and the slews, come from a rerun of the stage outside
``build/`` at 4 threads, with the repair commands wrapped to report the
endpoints and nets before and after each call. That wrapper is not kept. The
rerun wrote a DEF, netlist and change record equal byte for byte to those of
the build. Run ``tr1`` in the run table stands for this trace.


10. Targets of release 1.1
--------------------------

Release 1.1 met every target below in sign-off run ``eco1`` or, where marked,
in its own checks (``make eco-own-checks``). The table stood in the README
until release 1.2.

.. csv-table::
   :header: "Target", "Limit", "Release 1.1", "Status"
   :widths: 28, 24, 38, 10

   "Core clock setup, SS, ``func``", "0.869565 ns, 26 ps uncertainty, 5% OCV", "+9.90 ps worst slack (1.0: +10.04)", "met"
   "Hold, FF, TT and SS, both modes", "8 ps uncertainty", "+10.12 ps worst slack, FF (1.0: +4.94)", "met"
   "Fabric clock", "2 ns, 60 ps uncertainty", "within the slack check", "met"
   "Scan shift", "10 ns", "+3.83 ns setup at SS", "met"
   "Port budgets, port-register skew", "at the mean clock arrival", "``sdc`` and ``clocks`` pass, port skew 13.9 ps", "met"
   "Clock slew at registers", "60 ps at typical", "39.3 ps", "met"
   "Slew, capacitance, fanout", "Liberty and SDC limits", "none over, worst slew 242 ps of 320", "met"
   "Event-to-request latency, no contention", "at most 9 cycles", "6 on the patched RTL and on the routed netlist (``make eco-own-checks``)", "met"
   "L2 requests per cycle, saturated window", "1.0", "1.000 on the RTL, 1.0 on the routed netlist (``make eco-own-checks``)", "met"
   "Placed cells", "about 80,000", "79,597 (63,893 synthesized)", "met"
   "Macros", "32 x 256x64, 4 x 256x34", "36 placed, 23,971.9 um2", "met"
   "Withdrawn 256x128 shape", "0 in netlist and GDS", "0 and 0 (``make eco-own-checks``)", "met"
   "Outline", "543.888 x 110.160 um die, fixed at RTL freeze", "unchanged, 68.3% placed", "met"
   "Static IR drop at the assumed bump array", "at most 3% per rail", "2.28% (16.0 mV), an estimate on typical-only macro views", "met"
   "SLVT share", "at most 32% of cells", "17.1% (``make eco-own-checks``)", "met"
   "Signal layers", "M1 to M7, M8 and M9 power only", "none above M7", "met"
   "DRC, router markers, LVS", "no error beyond a stock block's", "``drc``, ``routing``, ``lvs`` pass, 0 router markers after the ECO's routing", "met"
   "Scan", "16 chains, full scan", "chain 0 of 1,595, 13 of 1,587 and 1 of 1,588 on ``clk``, 1 of 63 on ``hclk``, all shift (``make eco-own-checks``)", "met"
   "Equivalence", "final netlist equal to the RTL", "proved by sign-off (``equiv``, ``rtl``) and by ``make equiv-eco``", "met"
   "Testbench, coverage, mutants", "sign-off bars", "12 runs pass, 99.2% lines, 98.5% branches, 29 of 30 and 19 of 20 mutants caught", "met"
   "Hand-off views", "committed LEF and Liberty equal the built ones", "``rebuilt`` passes on ``views/1.1``, port budgets held (``make eco-own-checks``)", "met"
   "Frozen layout", "ports, pins, pin order, outline, placement, clock tree kept", "0 changes beyond the 92 listed cells", "met"
   "Power, workload at TT", "none", "182.4 mW", "-"

Appendix: repair cells
----------------------

The hold buffers are listed one line each. Slacks are in ps, from the stage's
own timing. Released is the endpoint's slack on ``0_released.odb``, Before
the slack just before the round of hold repair that added the cell, and Final
that of the worst hold path through the cell in ``6_eco.odb``. Released is
empty for the new register's pin. Every hold buffer drives its endpoint
directly or through another hold buffer, except ``hold60649`` and
``hold60662`` (24,045 SE pins below ``rebuffer5962``), ``hold60672`` (992 SE
pins) and ``hold60684`` and ``hold60688`` (5 endpoints through ``_099745_``).

   =============  =====  ====================  ================================================================  ================================================================  ========  ======  ======  =====
   Cell           Round  Net                   Driver                                                            Endpoint                                                          Released  Before  Final   Group
   =============  =====  ====================  ================================================================  ================================================================  ========  ======  ======  =====
   ``hold60649``  1      ``scan_en``           ``scan_en``                                                       ``gen_thread[2].u_stack.fe[7]$_DFF_P_/SE``                        +21.75    +13.12  +33.13  M
   ``hold60650``  1      ``net15451``          ``rebuffer15451/Y``                                               ``u_table.gen_bank[3].gen_way[0].u_high.u_macro/wd_in[12]``       +10.66    +10.66  +32.61  P
   ``hold60651``  1      ``_053777_``          ``_093486_/Y``                                                    ``gen_thread[0].u_stack.gen_checkpoint[3].value[145]$_DFF_P_/D``  +16.60    +16.60  +39.04  P
   ``hold60652``  1      ``_056804_``          ``_096504_/Y``                                                    ``gen_thread[2].u_stack.fe[17]$_DFF_P_/D``                        +16.84    +16.84  +38.67  P
   ``hold60653``  1      ``_034676_``          ``_074434_/Y``                                                    ``u_filter.u_macro2.u_macro/wd_in[6]``                            +16.85    +16.85  +36.10  P
   ``hold60654``  1      ``_056552_``          ``_096252_/Y``                                                    ``gen_thread[2].u_stack.gen_checkpoint[1].value[66]$_DFF_P_/D``   +16.87    +16.87  +38.95  P
   ``hold60655``  1      ``_034634_``          ``_074392_/Y``                                                    ``u_filter.u_macro3.u_macro/wd_in[17]``                           +16.89    +16.89  +34.03  P
   ``hold60656``  1      ``_053961_``          ``_093670_/Y``                                                    ``gen_thread[4].u_stack.gen_checkpoint[3].value[68]$_DFF_P_/D``   +16.28    +16.28  +28.25  P
   ``hold60657``  1      ``_058939_``          ``_098633_/Y``                                                    ``gen_thread[2].u_stack.top_copy[60]$_DFF_P_/D``                  +16.38    +16.38  +27.70  P
   ``hold60658``  1      ``_057855_``          ``_097549_/Y``                                                    ``gen_thread[2].u_stack.gen_checkpoint[2].value[41]$_DFF_P_/D``   +16.43    +16.43  +27.81  P
   ``hold60659``  1      ``eco11_register_7``  ``u_regs.cfg_thread_enable[7]$_DFFE_PP_/QN``                      ``u_collector.fe_line[1][31]$_DFFE_PP_/SI``                       +18.65    +10.71  +28.24  C
   ``hold60660``  1      ``_005314_``          ``u_collector.fe_line[4][38]$_DFFE_PP_/QN``                       ``u_regs.cfg_thread_enable[1]$_DFFE_PP_/SI``                      -         +12.70  +29.77  C
   ``hold60661``  1      ``_029011_``          ``_068777_/Y``                                                    ``u_fabric_reset.reset$_DFF_P_/D``                                +18.48    +8.52   +24.95  M
   ``hold60662``  1      ``scan_en``           ``scan_en``                                                       ``gen_thread[2].u_stack.fe[7]$_DFF_P_/SE``                        +21.75    +13.12  +33.13  M
   ``hold60663``  1      ``_059413_``          ``_099105_/Y``                                                    ``gen_thread[2].u_stack.gen_checkpoint[3].value[100]$_DFF_P_/D``  +16.63    +16.63  +27.77  P
   ``hold60664``  1      ``_060053_``          ``_099745_/Y``                                                    ``gen_thread[7].u_stack.gen_checkpoint[0].value[96]$_DFF_P_/D``   +16.67    +16.67  +48.21  P
   ``hold60665``  1      ``_049209_``          ``_088935_/Y``                                                    ``gen_thread[5].u_stack.top_copy[89]$_DFF_P_/D``                  +16.71    +16.71  +27.84  P
   ``hold60666``  1      ``_060049_``          ``_099741_/Y``                                                    ``gen_thread[7].u_stack.gen_checkpoint[3].value[89]$_DFF_P_/D``   +16.83    +16.83  +27.43  P
   ``hold60667``  1      ``_058842_``          ``_098536_/Y``                                                    ``gen_thread[2].u_stack.gen_checkpoint[2].value[102]$_DFF_P_/D``  +16.87    +16.87  +28.34  P
   ``hold60668``  1      ``net47233``          ``hold60419/Y``                                                   ``u_fabric_reset.reset$_DFF_P_/SI``                               +24.65    +13.85  +30.92  M
   ``hold60669``  1      ``_053777_``          ``_093486_/Y``                                                    ``gen_thread[0].u_stack.gen_checkpoint[3].value[145]$_DFF_P_/D``  +16.60    +16.60  +39.04  P
   ``hold60670``  1      ``_056804_``          ``_096504_/Y``                                                    ``gen_thread[2].u_stack.fe[17]$_DFF_P_/D``                        +16.84    +16.84  +38.67  P
   ``hold60671``  1      ``_056552_``          ``_096252_/Y``                                                    ``gen_thread[2].u_stack.gen_checkpoint[1].value[66]$_DFF_P_/D``   +16.87    +16.87  +38.95  P
   ``hold60672``  1      ``net5962``           ``rebuffer5962/Y``                                                ``gen_thread[7].u_stack.gen_entry[10].value[22]$_DFF_P_/SE``      +18.56    +9.48   +40.26  M
   ``hold60673``  1      ``_006334_``          ``gen_thread[7].u_stack.gen_entry[2].value[22]$_DFF_P_/QN``       ``gen_thread[7].u_stack.gen_entry[2].value[45]$_DFF_P_/SI``       +15.05    +15.05  +27.59  P
   ``hold60674``  1      ``_019792_``          ``gen_thread[0].u_stack.gen_entry[9].value[52]$_DFF_P_/QN``       ``gen_thread[0].u_stack.gen_entry[9].value[36]$_DFF_P_/SI``       +15.11    +15.11  +26.86  P
   ``hold60675``  1      ``_015800_``          ``gen_thread[3].u_stack.gen_entry[11].value[76]$_DFF_P_/QN``      ``gen_thread[3].u_stack.gen_entry[11].value[78]$_DFF_P_/SI``      +15.12    +15.12  +26.92  P
   ``hold60676``  1      ``_014230_``          ``gen_thread[3].u_stack.gen_checkpoint[2].value[37]$_DFF_P_/QN``  ``gen_thread[3].u_stack.gen_checkpoint[2].value[55]$_DFF_P_/SI``  +15.31    +15.31  +28.54  P
   ``hold60677``  1      ``_006314_``          ``gen_thread[7].u_stack.gen_entry[15].value[94]$_DFF_P_/QN``      ``gen_thread[7].u_stack.gen_entry[15].value[55]$_DFF_P_/SI``      +15.33    +15.33  +27.54  P
   ``hold60678``  1      ``_006566_``          ``gen_thread[7].u_stack.gen_entry[4].value[70]$_DFF_P_/QN``       ``gen_thread[7].u_stack.gen_entry[4].value[51]$_DFF_P_/SI``       +15.33    +15.33  +26.42  P
   ``hold60679``  1      ``_022225_``          ``gen_thread[1].u_stack.gen_entry[13].value[17]$_DFF_P_/QN``      ``gen_thread[1].u_stack.gen_entry[13].value[32]$_DFF_P_/SI``      +15.35    +15.35  +26.87  P
   ``hold60680``  1      ``_021687_``          ``gen_thread[1].u_stack.gen_entry[7].value[31]$_DFF_P_/QN``       ``gen_thread[1].u_stack.gen_entry[7].value[47]$_DFF_P_/SI``       +15.46    +15.46  +28.64  P
   ``hold60681``  1      ``_015672_``          ``gen_thread[3].u_stack.gen_entry[12].value[40]$_DFF_P_/QN``      ``gen_thread[3].u_stack.gen_entry[12].value[29]$_DFF_P_/SI``      +15.61    +15.61  +27.65  P
   ``hold60682``  1      ``_000208_``          ``u_regs.counter[143]$_DFF_P_/QN``                                ``u_regs.counter[171]$_DFF_P_/SI``                                +18.04    +14.17  +26.63  M
   ``hold60683``  2      ``_060049_``          ``_099741_/Y``                                                    ``gen_thread[7].u_stack.top_copy[40]$_DFF_P_/D``                  +17.33    +16.66  +28.42  P
   ``hold60684``  2      ``_057433_``          ``_097127_/Y``                                                    ``gen_thread[7].u_stack.gen_checkpoint[3].value[96]$_DFF_P_/D``   +17.43    +16.73  +36.58  P
   ``hold60685``  2      ``_049209_``          ``_088935_/Y``                                                    ``gen_thread[5].u_stack.gen_checkpoint[1].value[138]$_DFF_P_/D``  +17.21    +16.86  +28.02  P
   ``hold60686``  2      ``_058959_``          ``_098653_/Y``                                                    ``gen_thread[2].u_stack.top_copy[39]$_DFF_P_/D``                  +16.94    +16.87  +29.78  P
   ``hold60687``  2      ``net39189``          ``hold46900/Y``                                                   ``gen_thread[3].u_stack.gen_entry[2].value[17]$_DFF_P_/SI``       +16.90    +16.88  +26.65  P
   ``hold60688``  2      ``_057433_``          ``_097127_/Y``                                                    ``gen_thread[7].u_stack.gen_checkpoint[3].value[96]$_DFF_P_/D``   +17.43    +16.73  +36.58  P
   ``hold60689``  2      ``_009227_``          ``gen_thread[6].u_stack.gen_entry[10].value[79]$_DFF_P_/QN``      ``gen_thread[6].u_stack.gen_entry[10].value[74]$_DFF_P_/SI``      +16.84    +16.85  +30.79  P
   ``hold60690``  2      ``_002014_``          ``u_table.queue[1][42]$_DFFE_PP_/QN``                             ``u_table.written[42]$_DFFE_PP_/SI``                              +14.76    +14.76  +27.73  P
   =============  =====  ====================  ================================================================  ================================================================  ========  ======  ======  =====

The slew buffers are listed one line for each net. The router's log counts 19
nets, while the 27 buffers sit on 18 nets of the released database. Loads
added counts the
loads of the change among the net's loads in ``6_eco.odb``. Slew (ps) and
capacitance (fF) are the worst on the net in the stage's estimate, on the
released database and when design repair ran.

   ========================================  =====  ============  ====================  ===========  =============  ==============  =======================  =====
   Cells                                     Count  Net           Driver                Loads added  Slew released  Slew at repair  Cap released, at repair  Group
   ========================================  =====  ============  ====================  ===========  =============  ==============  =======================  =====
   ``load_slew60622`` to ``load_slew60627``  6      ``net5962``   ``rebuffer5962/Y``    16 of 23     96.0           3597.3          21.1, 604.8              C
   ``load_slew60628``                        1      ``net24250``  ``rebuffer24266/Y``   0 of 1       290.7          290.7           33.4, 33.4               S
   ``load_slew60629``                        1      ``net6275``   ``rebuffer6275/Y``    0 of 4       261.1          261.1           30.7, 30.7               S
   ``load_slew60630``                        1      ``_029803_``  ``_069539_/Y``        8 of 13      44.0           618.2           3.3, 51.7                C
   ``load_slew60631``                        1      ``_029804_``  ``_069540_/Y``        8 of 12      34.1           667.3           2.7, 52.2                C
   ``load_slew60632``                        1      ``net11666``  ``rebuffer11666/Y``   0 of 1       268.1          268.1           31.0, 31.0               S
   ``load_slew60633``                        1      ``_029038_``  ``_068804_/Y``        8 of 15      94.8           279.3           8.1, 24.6                C
   ``load_slew60634``                        1      ``_029042_``  ``_068808_/Y``        7 of 24      131.6          340.3           12.4, 29.9               C
   ``load_slew60635``                        1      ``_031090_``  ``_070848_/Y``        4 of 10      181.7          309.1           16.6, 28.8               C
   ``load_slew60636``                        1      ``net23888``  ``load_slew23904/Y``  0 of 3       256.2          256.2           32.2, 32.2               S
   ``load_slew60637``                        1      ``net274``    ``rebuffer274/Y``     0 of 1       261.1          261.1           32.8, 32.8               S
   ``load_slew60638`` to ``load_slew60640``  3      ``net15601``  ``rebuffer15601/Y``   17 of 22     86.2           4860.2          12.9, 788.8              C
   ``load_slew60641``                        1      ``net20663``  ``rebuffer20679/Y``   0 of 2       267.8          267.8           29.1, 29.1               S
   ``load_slew60642``                        1      ``net23850``  ``load_slew23866/Y``  0 of 2       314.5          314.5           35.4, 35.4               S
   ``load_slew60643``                        1      ``net46873``  ``load_slew60059/Y``  0 of 1       259.7          259.7           26.3, 26.3               S
   ``load_slew60644``, ``load_slew60645``    2      ``_027727_``  ``_067428_/Y``        2 of 32      101.9          471.7           32.9, 98.2               C
   ``load_slew60646``, ``load_slew60648``    2      ``_036333_``  ``_076091_/Y``        16 of 21     64.2           2020.7          5.7, 169.8               C
   ``load_slew60647``                        1      ``_036334_``  ``_076092_/Y``        8 of 12      52.0           1238.9          3.9, 84.8                C
   ========================================  =====  ============  ====================  ===========  =============  ==============  =======================  =====
