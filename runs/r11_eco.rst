R11 Release 1.1: functional ECO on the released layout
======================================================

Release 1.1 adds ``thread_prefetch_enable`` in CTRL bits 15:8 (``doc/eco.rst``,
``doc/interface.rst`` section 3.2). The change was made by the scripted ECO
stage (``make eco-gds``) on the routed database of release 1.0, which ``make
gds`` rebuilt unchanged from committed files. The figures below come from the
ECO layout ``E1`` that ``make eco-gds`` built from committed files,
from the layout session's reports under ``build/eco/flow/reports``, from the
partial sign-off run ``se2`` and from the whole sign-off run ``eco1``
(``signoff run signoff/cgp_eco.toml --record``) on that layout.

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
``hwdata[15:8]``, which release 1.0 did not read. The 69 repair cells are hold
buffers; the 16 changed cells were resized by repair. Each new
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
0.14 ps. Hold at sign-off rose from +4.94 to +10.12 ps. The stage's hold
repair added 69 buffers with its margin; which of them lie on the paths that
were worst in release 1.0 was not traced. Shift mode kept +3.83 ns of setup at
SS.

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

``make signoff SIGNOFF_FLAGS=--record`` then ran from a clean checkout of
commit ``4018d19`` with an empty ``build/`` (run ``cln2``), after ``pytest``
had been uninstalled. Make installed ``pytest`` itself. The 1.0 part printed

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

and exited 0 after 3 h 3 min of wall time (14:07 to 17:10 UTC, 15 cores and
48 GiB, eight threads a layout step, four sign-off jobs, nothing else
running). The 1.0 part ended after 93 minutes. ``runs/signoff.csv`` stayed
byte for byte as committed: both verdicts recorded the figures already in it
(1.0: setup +10.04 ps, hold +4.94 ps; 1.1: setup +9.90 ps, hold +10.12 ps,
cell area 14,773 um2, power 182.38 mW). The ECO's own checks (scan shift of
every chain, four-state reset, layout figures, withdrawn shape, latency on the
ECO netlist, views of 1.1) each printed PASS. The DEFs of both releases were
byte for byte those of ``E1``'s build, as in ``cln2``. The ``routing``
check alone took 44 minutes in the 1.0 run and 56 in the ECO run.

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

CI from an empty ``build/`` and HOME at commit ``cf7f776`` passed in 26
minutes, alone on the machine.

CI from an empty ``build/`` and HOME (``.ci/run`` at commit ``b2111b6``)
passed in 23 minutes, the ECO stage included. Its first run, at ``03cce6f``,
failed in the cone finder: the kit's Liberty list in ``eco/eco.mk`` was
expanded before the kit existed (fixed in ``b2111b6``).

``.ci/run`` passed again at commit ``8f522af``, from an empty ``build/``
and HOME, in 27 minutes (17:29 to 17:57 UTC), with nothing else running.
