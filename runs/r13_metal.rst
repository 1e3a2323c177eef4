R13 Release 1.3: STATUS bit 1 in metal only
============================================

Release 1.3 adds STATUS bit 1, ``requests_outstanding``, and revision 0x13
to the routed layout of release 1.2, from its spare cells and in the metal
layers alone (``doc/eco_13.rst``, ``doc/interface.rst`` section 3.5). The
stage (``make eco13-gds``) ran on the database of release 1.2 that ``make
eco12-gds`` had built from committed files (DEF ``93acd76b...``). The figures
come from that build on this machine (15 cores, eight threads for each layout
session), from the stage's reports under ``build/eco13/flow/reports``, and
from the runs named in each section.

1. Nets of the change and the ceiling
-------------------------------------

The ceiling on ``nets_rerouted`` in ``signoff/cgp_eco13.toml`` is the count
of nets whose pins the spare map changes, which the map reports before the
stage routes anything (``build/eco13/flow/reports/spare_map.txt``):

.. code-block:: text

   nets of the change: 65, 36 of them existing, by top layer: M3 15, M4 16, M5 5

The stage's first trial runs, which debugged its sessions, came before the
ceiling was written. The count depends on the map alone, since every net
outside the change is held as a fixed shape while the changed nets are
routed, and no run changed it.

2. Maps and stage runs
----------------------

Five maps were laid out before the final one (``L13``). Each took under three
minutes for the three sessions, with detailed routing of the changed nets in
about 10 s. The table gives the stage's own timing at SS, with the
constraints' 5% derate, of the worst path between the clocks (bounded at
869 ps) and of the core clock.

===== ======================================================== ============= ==========
Map   Change                                                   Between the   Core clock
                                                               clocks (ps)   setup (ps)
===== ======================================================== ============= ==========
1.2   the layout of release 1.2                                +55.08        +4.77
M0    STATUS read joined after the read value's inverter,      +21.91        +4.80
      index nets taken nearest the read logic
M1    STATUS joined as a sixth term of the read value's AND    +21.05        +4.62
      (``eco12_76/A``), index nets nearest
M2    index nets of most slack, found by value alone           -904.35       +4.67
M3    index nets of most slack with the register support test, +54.69        +4.57
      buffered taps below 300 ps of slack
L13   as M3, register in the RTL's polarity, next state from   +54.73        +4.57
      OAI21 and INV on the nearest inverted reset
===== ======================================================== ============= ==========

M0 added a NOR2 and an inverter behind the read value's inverter, which sits
at the end of the register block's worst read path, and took 49.5 ps from
``read_data[1]``. M1 moved the join onto the AND input with the most slack
(131.3 ps on release 1.2), but the index tap on ``net29513``, driven by an
INVx2 on the same worst path, then slowed ``read_data[4]`` and
``read_data[6]`` by up to 27 ps:

.. code-block:: text

   13.89   79.38   38.05  103.55 ^ rebuffer30883/Y (INVx2_ASAP7_75t_SL)
   22.73  122.14   61.64  165.19 v rebuffer30884/Y (INVx2_ASAP7_75t_L)     15.65 fF on 1.2
   12.06  164.57  116.18  281.37 ^ _068753_/Y (INVx1_ASAP7_75t_L)
   ...
                          21.05   slack (MET)                            read_data[4]

M2 took the index nets of most slack, and random simulation matched
``_036208_`` and ``_036212_`` to index bits 0 and 4. They are the D inputs
of those index registers, which equal Q whenever no access loads them, and
8,192 random patterns never load them. The path from ``hsize[2]`` through
them missed by 904 ps. M3 added the test that a tap reads exactly the
expected registers, and put a spare buffer beside the driver of each tapped
net with less than 300 ps of slack, so that the net takes one input and no
new wire. The worst path between the clocks then read as on release 1.2.

3. Equivalence
--------------

``make equiv-eco13`` on M3 ended with no answer (exit 2) after 2.6 minutes:
no relation between the registers was found, with 975 registers left without
a partner. M3's register held the bit inverted (QN was the bit), and the
next map kept the RTL's polarity, with the next state from two NOR2 on the
nearest net of ``core_reset``, but its run ended the same way, and so did one
with the resets named in the job. That map's reset net had its nearest pin
108 um from the tracker, so L13 takes the inverted reset beside the tracker
(``net6760``) through an OAI21 and an inverter instead. The spare flop
keeps its layout name ``spare_001_flop_0``, which matches no RTL register.
With the flop given the name of ``u_arbiter.requests_outstanding`` in the
copy of the netlist that the checker reads (``tools/equiv.py --rename``, the
flop taken from the change record), the proof passed in 26 s. A comparison
of every register input and output of the L13 netlist with the synthesized
1.3 netlist under 8,192 random patterns, with that flop paired to the RTL
register, found no difference before the proof ran.

4. Final layout (L13)
---------------------

The map of L13 takes 30 spares in 12 clusters: 17 for the slot OR, the next
state and the register, 4 status repeaters, 3 index taps and 6 for the
STATUS select and read. The register is ``spare_001_flop_0``, 6.38 um from
the centre of the slot OR. The third status repeater lies 26.69 um from its
point, beyond the reach of 23.8 um. The route session held 82,508 nets and
routed the 65 changed nets with no router marker and no antenna violation:

.. code-block:: text

   Total wire length = 1168 um.
   Total wire length on LAYER M2 = 170 um.
   Total wire length on LAYER M3 = 223 um.
   Total wire length on LAYER M4 = 601 um.
   Total wire length on LAYER M5 = 172 um.
   Total wire length on LAYER M6 = 0 um.

The map's spares of L13 (``build/eco13/flow/reports/spare_map.txt``), each
with its distance from the ideal place of its gate, are listed below.

====================== ========= ======== ========= =======================================
Spare                  Master    Function Distance  Role
                                          (um)
====================== ========= ======== ========= =======================================
spare_001_nand2_0      NAND2x1   nand2         0.59 slot OR level 1
spare_001_aoi22_0      AOI22x1   nand2         2.08 slot OR level 1
spare_001_nand2_1      NAND2x1   nand2         2.46 slot OR level 1
spare_001_aoi21_0      AOI21x1   nand2         1.08 slot OR level 1
spare_010_nand2_0      NAND2x1   nand2         6.91 slot OR level 1
spare_010_nand2_1      NAND2x1   nand2         9.64 slot OR level 1
spare_010_aoi21_0      AOI21x1   nand2         9.96 slot OR level 1
spare_006_nand2_1      NAND2x1   nand2         5.78 slot OR level 1
spare_001_nor2_0       NOR2x1    nor2          2.59 slot OR level 2
spare_001_nor2_1       NOR2x1    nor2          0.86 slot OR level 2
spare_010_nor2_1       NOR2x1    nor2          7.52 slot OR level 2
spare_006_nor2_1       NOR2x1    nor2          9.46 slot OR level 2
spare_006_nand2_0      NAND2x1   nand2         7.30 slot OR level 3
spare_005_aoi21_0      AOI21x1   nand2        12.51 slot OR level 3
spare_001_oai21_0      OAI21x1   oai21         4.52 next state inverted, 1 in reset
spare_001_inv_1        INVx1     inv           4.38 next state
spare_001_flop_0       SDFHx1    flop          6.38 requests_outstanding
spare_072_buf_0        BUFx2     tap           4.08 tap of index bit 2 or 3
spare_071_buf4_0       BUFx4     tap           4.16 tap of index bit 4
spare_079_buf4_0       BUFx4     tap           1.19 tap of index bit 0
spare_001_buf4_0       BUFx4     buf           5.27 status wire repeater 1
spare_031_buf4_0       BUFx4     buf           9.02 status wire repeater 2
spare_048_buf4_0       BUFx4     buf          26.69 status wire repeater 3
spare_057_buf4_0       BUFx4     buf          20.27 status wire repeater 4
spare_067_nor2_1       NOR2x1    nor2          4.10 index bits 4:2 all 0
spare_067_nor2_0       NOR2x1    nor2          4.97 index bits 1:0 are 10
spare_067_aoi21_0      AOI21x1   nand2         2.92 STATUS not selected
spare_068_nor2_0       NOR2x1    nor2          5.45 STATUS bit 1 read
spare_067_inv_2        INVx1     inv           3.21 read term, inverted
spare_068_nor2_1       NOR2x1    nor2          5.51 read term with STATUS bit 1
====================== ========= ======== ========= =======================================

The masks that change are M1 to M5 and V1 to V4 (M1 in the vias' landing
pads), and the base layers and V5 to M9 are held. The table compares the
stage's own timing and the own checks with release 1.2.

=============================================== ============= =============
Figure                                          Release 1.2   Release 1.3
=============================================== ============= =============
Setup, hold, stage timing at SS (ps)            +4.77, +12.22 +4.57, +9.73
Worst path between the clocks (ps)              +55.08        +54.73
Slots to the register: setup, hold at SS (ps)   -             +526.1, +47.6
Register to ``read_data[1]``: setup at SS (ps)  -             +210.8
Nets rerouted                                   1,039         65
Cells added, removed, resized, moved            -             0, 0, 0, 0
Longest ``clk`` chain, ``hclk`` chain           1,614, 73     1,614, 73
Spares used, free                               0, 2,394      30, 2,364
Revision read from the cells                    0x12          0x13
Latency, L2 rate on the routed netlist          6, 1.0        6, 1.0
=============================================== ============= =============

The stage's hold figure fell from +12.22 to +9.73 ps on
``u_event_in.head[81]``, outside the change. Release 1.2 took it from its
routed database and release 1.3 from the database read back from the
spliced DEF, so the two extractions differ slightly. Sign-off reads
hold from its own extraction (section 5).

The own checks (``make eco13-own-checks``) passed: scan shift through all 16
chains, the four-state reset, the layout figures, latency and L2 rate on the
routed netlist, the withdrawn shape, the views against the port budgets, the
spare check with the change record (30 used spares, revision 0x13) and the
cell count (``make eco13-cells``).

5. Sign-off
-----------

``signoff run signoff/cgp_eco13.toml --only frozen`` on M0 passed all 15
items, with every held layer and the base layers unchanged, and read:

.. code-block:: text

   cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 65

The added and removed cell are the two halves of revision bit 0. A trial with
the tie-low half left on a net of its own read cells_removed 0 and
cells_added 1, so the figures leave out a cell that has no net: the tie-high
half, unconnected on release 1.2, counts as added once the change connects
it. The same rule explains release 1.2's count of 2,404 cells added against
2,664 new cells in its record: its 252 spare tie cells and 8 unused revision
halves were added without nets. Both figures stay in ``signoff/pending`` as
tool rows, and ``make eco13-cells`` stands in for them.

Run ``tool1`` tried the two rows again with the sign-off command at version
1.6d (``signoff run signoff/cgp_eco13.toml --only frozen,size,goals`` on the
working build's 1.3 layout, 2026-12-24): frozen passed 15 of 15 items and the
figures read as before, cells_added 1 and cells_removed 1, so both rows stay.
Run ``tool2`` tried them once more on 2026-12-25 (``--only goals,frozen``,
version 1.6d, working build rebuilt from an empty folder): frozen passed,
and cells_added and cells_removed read 1 and 1 again.

``signoff run signoff/cgp_eco13.toml --only slack,electrical`` (``sl13``) on
L13 passed both groups in 11 minutes, with setup +9.67 ps at SS and hold
+7.69 ps at FF (release 1.2: +9.76 and +7.61).

The layout groups ran in ``e13p`` (``signoff run signoff/cgp_eco13.toml
--only`` every check but the function groups and ``record``) on L13 in 42
minutes. All 23 that ran passed (``antenna`` and ``levels`` have nothing to
judge), and ``goals`` failed on the two open cell figures and on the bench
figures, which only the function groups measure:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 567 s
   PASS  drc          3 of 3 items passed, 2514 s
   fail cells_added: 1 (at most 0) [open: tool: ...]
   fail cells_removed: 1 (at most 0) [open: tool: ...]
   SIGNOFF FAIL cgp-eco13 (not signed off): 23 passed; failed: goals; ...

The first run of the function groups failed ``design``, because the bench's
new STATUS run made 13 runs where at most 12 are allowed. The STATUS tests
now run within ``+test=tracker``, and the second run ``e13f`` passed lock,
design, bench, coverage, mutants and gatesim. The figures against release
1.2 are:

=============================================== ============= =============
Figure                                          1.2 (e12b)    1.3 (e13p/f)
=============================================== ============= =============
Setup, SS ``func`` (ps)                         +9.76         +9.67
Hold, worst corner (ps)                         +7.61 (FF)    +7.69 (FF)
Port skew, ``clk`` (ps)                         12.4          12.4
Clock slew at registers, TT (ps)                39.3          39.3
Worst slew (ps, limit 320)                      242           281
IR drop, VDD                                    2.28%         2.28%
Power, workload at TT (mW)                      182.7         182.6
Cells added, removed (sign-off's figures)       2,404, 73     1, 1 (open)
Nets rerouted                                   1,454         65 (ceiling 65)
Frozen items changed                            0             0 of 15
Lines, branches covered                         99.2%, 98.6%  99.2%, 98.6%
Mutants caught, all and control                 29/30, 19/20  29/30, 19/20
=============================================== ============= =============

The worst slew moved to ``spare_067_nor2_0/B``, the STATUS select's tap on
``net29514``. That net had 754.7 ps of slack, so the map did not buffer it,
and its driver, an INVx3, now also drives the branch to the STATUS select.

6. Bench and faults
-------------------

``eco/test_13.patch`` holds every STATUS read to the rule of section 3.5,
from the slots that the bench sees at the ports, and adds the STATUS tests
to the tracker run: taken, freed, and freed and taken at one edge, each tag
alone and all 16, bad completions, writes to STATUS, and the first read
after a core reset, a fabric reset and both. The tracker run of ``make
eco13-test`` checked 185 STATUS reads, each with bit 1 known. The model
gained the bit and five tests, and making its bit one edge early fails three
of them.

``make eco13-faults`` ran nine faults of the change, each in a copy of the
patched RTL, first in 22 minutes when the STATUS tests were still a run of
their own, and again in 32 minutes on the committed bench:

============================================ ==============================
Fault                                        Result
============================================ ==============================
slot 15, slot 0 or slot 7 left out of the OR each fails the STATUS tests
bit taken combinationally, one edge early    fails the STATUS tests
one edge late                                fails registers, resets, the
                                             STATUS tests and five replays
bad completion clears the bit                failed the separate run; passes
                                             the committed bench (listed miss)
bit in STATUS bit 2                          fails all 13 runs
REVISION 0x12                                fails smoke, registers, resets
reset value 1                                passes (listed miss)
============================================ ==============================

The reset value cannot be seen at the ports. The bit is cleared at the
first edge after the core reset ends, and a read is performed only after
the synchronized core reset has fallen, since an access during it ends
with ERROR. The fault stays listed as a survivor with that argument.

The fault that clears the bit for one edge after a bad completion was caught
by the separate run only because one of its injected tags there equalled
the held tag, which is a true completion. Every STATUS read of the bench
starts after its settle wait of six ``hclk`` cycles, which ends after the
injected completion, so no read is performed at the one edge that the fault
clears. Sweeps of 24 and 48 injection points did not reach it either. The
fault was listed as a miss in ``eco/faults.py``. The reads placed on that
edge came later and are recorded in ``runs/r15_status_reads.rst``.

7. Clean run and CI
-------------------

Run ``cln6`` was ``make -j2 signoff SIGNOFF_FLAGS=--record`` from a clean
clone with an empty ``build/``, in two parts. The first, at ``452f3d7``,
rebuilt all four layouts and printed

.. code-block:: text

   SIGNOFF PASS cgp: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS cgp-eco: 29 passed; not applicable: lock, antenna, levels, faults, record

then stopped at the four-state check of release 1.3, which reads the
synthesized 1.3 netlist that no target had built. After that dependency was
added (``f19a2b1``), ``make -j2 eco12-signoff eco13-signoff
SIGNOFF_FLAGS=--record`` continued in the same build and printed

.. code-block:: text

   SIGNOFF PASS cgp-eco12: 29 passed; not applicable: lock, antenna, levels, faults, record
   SIGNOFF OPEN cgp-eco13 (not signed off): 28 passed; open: goals; not applicable: lock, antenna, levels, faults, record

and exited 0. ``goals`` is open only on the two cell figures of
``signoff/pending``. The DEFs of all four releases were byte for byte those
of the working build (1.3: ``1b25b622...``), every own check of the four
layouts passed, and ``--record`` wrote the 16 rows of ``cgp-eco13`` to
``runs/signoff.csv``. ``lock`` had nothing to compare in the clone's folder.
An earlier start at ``66e2125`` failed the scan checks of releases 1.0 and
1.1, which shared one work folder under ``make -j2``, and ``452f3d7`` gave
each release its own.

CI (``.ci/run`` from a clean clone of ``66e2125``, with an empty ``build/``
and HOME) passed in 16 min 57 s, with the function groups and the stage of
release 1.3.

8. What was not checked
-----------------------

The wait of the firmware sequence (integration notes, section 10) is derived
from the specification and is not run by a bench. The bench assumes that a
read is performed at the edge that a write of the same access would be,
which the interface specification now states, and waits six ``hclk`` cycles
between STATUS reads so that no read follows a handshake still in progress.
The scan capture of the used flop is not simulated, and the chip's test
patterns are not part of the block. The route of the changed nets was
checked by the router, by the antenna check of its session and by
sign-off's ``drc`` on 132 of 660 windows, as for every release.
