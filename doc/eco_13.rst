==============================
Roseg-CGP release 1.3 ECO plan
==============================

1 Change
========

Release 1.3 adds STATUS bit 1, ``requests_outstanding``, which reads 1 while
at least one tracker slot is outstanding, and moves the revision field to
0x13. It is made in the metal layers alone, on the routed layout of release
1.2, from the spare cells that release 1.2 placed (``doc/spares.rst``). The
bit is defined in section 3.5 of the interface specification, and its use
before the core clock is stopped in section 10 of the integration notes.

The RTL, patches, stages and sign-off configurations of releases 1.0, 1.1
and 1.2 are not edited, and ``make gds``, ``make eco-gds`` and ``make
eco12-gds`` still rebuild them.

2 RTL change
============

The change is held in ``eco/rtl_13.patch``, which applies after the patches
of releases 1.1 and 1.2, and ``eco/test_13.patch`` and
``eco/test_13_placed.patch`` for the testbench, the second with the STATUS
reads placed on an edge (``runs/r15_status_reads.rst``). The following table
lists what the RTL patch adds or changes.

==================================== ====== ==============================================
Item                                 Clock  Change
==================================== ====== ==============================================
``u_arbiter.requests_outstanding``   clk    New register beside the tracker. It takes the
                                            OR of the 16 slots at each edge and is cleared
                                            by ``reset``.
``u_regs`` read value, bit 1         clk    Reads ``requests_outstanding`` for STATUS.
``REVISION`` in ``cgp_pkg``          none   0x13, so that revision bit 0 reads its tie-high
                                            cell.
==================================== ====== ==============================================

3 Gates of the change
=====================

3.1 Mapping rule
----------------

The change is mapped by a written rule onto the spare masters alone (INVx1,
NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, BUFx2, BUFx4 and SDFHx1).
``eco/spare_map.py`` applies it to the layout of release 1.2 and writes the
map that the stage reads. An AOI21 or AOI22 serves as a NAND2 with its B
inputs left on the cluster's tie-low net. The rule gives the gates below.

================================= ================================================= =======
Part                              Gates                                             Cells
================================= ================================================= =======
Slot OR, level 1                  NAND2 of two slots' QN nets, nearest pairs first  8
Slot OR, level 2                  NOR2 of two level-1 outputs                       4
Slot OR, level 3                  NAND2 of two level-2 outputs                      2
Next state                        OAI21 of the two ORs and the inverted core reset,
                                  then INV                                          2
Register                          SDFHx1 spare flop, D from the next state          1
Status wire                       BUFx4 beside the register, then one BUFx4 every
                                  70 um of Manhattan length                         4
Index taps                        BUFx2 or BUFx4 beside the driver of each index
                                  net with less than 300 ps of setup slack          3
STATUS select                     NOR2 (index bits 4:2 all 0), NOR2 (bits 1:0 are
                                  10), NAND2 of the two                             3
STATUS bit 1 read                 NOR2 of the select and the status wire            1
Read term                         INV of the chosen term, NOR2 with the read        2
**Total**                                                                           **30**
================================= ================================================= =======

The register holds the bit in the RTL's polarity, so its QN, which also
drives its scan link, carries the bit inverted, and the status wire stays
inverted to the read logic.

3.2 Read logic
--------------

In the layout of release 1.2, bit 1 of the read value is the inverse of a
five-input AND of read terms (``eco12_76``), one term for each group of
registers, and the AND's output wire runs on M6 and M7. The change therefore
leaves that wire alone and joins STATUS bit 1 to the AND as a sixth term: one
existing term is taken off its AND input and ANDed with the inverse of the
STATUS read. The term with the most setup slack on release 1.2 whose wires
keep off M6 and above is taken. ``eco/read_slack.tcl`` measures these
slacks on the database of release 1.2.

3.3 Existing nets read by the change
------------------------------------

Each signal that the change reads from the existing logic is found by value,
by random simulation of the layout netlist, and by its register support,
which must be exactly the expected registers. A net with wires on M6 or
above is never taken. Of the index nets the one with the most setup slack is
taken, and otherwise the nearest. The following table gives the taps of
``build/eco13/flow/reports/spare_map.txt``.

============================ ============== ========= ==========
Signal                       Net            Top layer Slack
============================ ============== ========= ==========
core_reset, inverted         net6760        M5        not measured
busy[15:0], inverted         QN of each     M3 to M5  not measured
                             slot
index bit 2 or 3             _029026_       M3        93.9 ps
index bit 4                  net1294        M4        145.9 ps
index bit 0                  _028990_       M5        96.8 ps
index bit 1, inverted        net29514       M4        754.7 ps
read term eco12_76/A         eco12_net_81   M4        131.3 ps
============================ ============== ========= ==========

The first map took the index nets nearest to the read logic. It cost the
read path of ``read_data[4]`` 11 ps, and a later one that took the index net
of most slack without the support test took a register's D for its Q, which
random patterns could not tell apart. Both are recorded in
``runs/r13_metal.rst``.

4 Spare choice
==============

Each gate takes the free spare of a capable master nearest to its ideal place
(the centre of its inputs, or the driver for a tap, or the point along the
status wire). The table below lists the spares that the map of
``build/eco13/flow/reports/spare_map.txt`` takes by cluster.

=========== ========================================== =====================================
Cluster     Spares                                     Use
=========== ========================================== =====================================
spare_001   NAND2 x2, AOI21, AOI22, NOR2 x2, OAI21,    Slot OR, next state, register,
            INV, BUFx4, SDFHx1                         first status repeater
spare_005   AOI21                                      Slot OR level 3
spare_006   NAND2 x2, NOR2                             Slot OR
spare_010   NAND2 x2, AOI21, NOR2                      Slot OR
spare_031   BUFx4                                      Status repeater 2
spare_048   BUFx4                                      Status repeater 3
spare_057   BUFx4                                      Status repeater 4
spare_067   NOR2 x2, AOI21, INV                        STATUS select, read term
spare_068   NOR2 x2                                    STATUS read, read term
spare_071   BUFx4                                      Tap of index bit 4
spare_072   BUFx2                                      Tap of index bit 2 or 3
spare_079   BUFx4                                      Tap of index bit 0
=========== ========================================== =====================================

The register takes ``spare_001_flop_0``, 6.38 um from the centre of the slot
OR, against the plan's reach of 23.8 um. It is on ``clknet_leaf_236_clk``,
an ungated leaf that also clocks two of the slots. Every gate lies within
the reach of its ideal place except the third status repeater (26.69 um),
where no cluster lies nearer the straight line to the register block. The
change fits in the clusters near the tracker and the register block, and no
cell is added.

5 Nets of the change
====================

The change moves the pins of 65 nets: the 29 new output nets of the used
gates, the flop's QN net, the 22 existing nets that the gates read, the 12
tie nets from which their inputs come, and the revision net. Of these, 36
exist on release 1.2, and the map stops if any of them has wires on M6 or
above (15 reach M3, 16 M4 and 5 M5). The
map counts them before the stage runs (``nets of the change``), and the
configuration's ceiling on ``nets_rerouted`` is that count. Since every
other net is held while these are routed (section 7), no neighbour is
rerouted.

6 Masks
=======

The new wires are short except the status wire, 298 um from the register to
the read logic in segments of 57 to 89 um, and the 60 um tap of index bit 0.
The repeater rule places one BUFx4 for each 70 um of the straight distance
from the register to the read logic (276 um, so four), and each takes the
nearest free BUFx4 to its point on that line, so the segments come out
uneven where the clusters lie off the line. Release 1.2 routes the strip's signal
nets on M2 to M7, with M8 and M9 for the supply. M2 to M5 hold the change
without crowding, and every existing net that the change reads or rewires
has been chosen with its wires on M5 or below, so the change's wires never
need M6 and above. The plan therefore holds the base layers and V5, M6, V6,
M7, V7, M8, V8 and M9, which ``[frozen] layers`` in
``signoff/cgp_eco13.toml`` lists, and changes M1 to M5 and V1 to V4.

=========== ============================================================
Masks       State
=========== ============================================================
Base        Held: cells and fill in the same places
M1 to M5    Changed: new wires, and wires taken off the changed nets
V1 to V4    Changed
V5 to V8    Held
M6 to M9    Held
=========== ============================================================

7 Stage
=======

The stage is ``eco/eco_13.tcl``, in three sessions, run by ``make
eco13-layout`` on the routed database of release 1.2.

1. Patch. Each used spare has its input pins taken off the tie net and put
   on their new nets, and its output connected. Revision bit 0's net is
   moved from its tie-low cell to its tie-high cell. The wires of every net
   whose pins changed are removed, and the record
   (``reports/eco_changes.txt``) lists each used spare with its function,
   net and distance, each rewired pin and each net to be rerouted.
2. Route. A session read from the patched DEF makes every other net special,
   with its wires as special wires, so that the router treats them as fixed
   shapes. The changed nets are routed globally and in detail on M2 to M5.
3. Splice. ``eco/splice_def.py`` copies the routed changed nets into the
   patched DEF, and checks that each connects the same pins in both.
4. Final. A session reads the spliced DEF and writes the database, the
   netlist and the timing reports. The GDS is streamed from the DEF.

The route session also checks the antennas of the changed nets, and the
stage fails on any router marker, any antenna violation or negative slack.
No cell is added, removed, resized or moved, and no repair runs, since the
timing of section 8 needs none. Had a long wire broken the antenna rule, a
free spare buffer near its far end would have split it, since no diode may
be added. The chains keep their order, so their record is that of release
1.2. Their capture responses change, because the used flop and the read data
registers now capture new values, so the chip's test patterns must be
generated again from the netlist of release 1.3.

8 Timing
========

The map estimates each new path with the Elmore model of the spare plan
(section 4.2 of ``doc/spares.rst``), with the drive resistance of a x1 gate
for every gate, half of it for BUFx2 and a quarter for BUFx4, and fixed
intrinsic delays of 13 ps for a gate, 8 ps for INVx1, 16 ps for a buffer
and 81.3 ps for the flop's clock to QN. The rising output of the NOR2, AOI
and OAI cells passes two transistors in series, so their true drive is
weaker. Doubling their resistance adds 51 ps to the slot path and 17 ps to
the read path, which stay inside the window. The table compares the estimates with
the stage's own timing of the routed layout at SS (``make eco13-layout``,
``reports/eco_setup.rpt`` and ``eco_hold.rpt``, with the constraints' 5%
derate).

================================================ ========== ============ ==========
Path                                             Estimate   Setup slack  Hold slack
================================================ ========== ============ ==========
Slots to the register's D                        143.3 ps   526.1 ps     47.6 ps
Register to ``read_data[1]`` D                   338.4 ps   210.8 ps     not timed
                                                 to the AND
``request_index`` to ``read_data[1]`` D (bounded -          83.9 ps      not timed
at 869 ps between the clocks)
================================================ ========== ============ ==========

The window of one path is 738.5 ps. The index taps through buffers keep the
read paths of the other bits as they were on release 1.2: the worst path
between the clocks reads 54.7 ps on both.
