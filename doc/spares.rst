=====================================
Roseg-CGP release 1.2 spare-cell plan
=====================================

1 Spare cells
=============

Release 1.2 adds clusters of unused cells to the routed layout of release 1.1,
so that a later logic change can be made in the metal layers alone. A cluster
holds a small set of gates, one or more scan flops and tie cells. Its inputs
are tied, its outputs are left open, and its flops are already clocked and
stitched into the scan chains. A metal-only change then rewires the inputs
and outputs of the spares that it needs, and leaves the base layers, the
clock tree and the scan chains as they are.

The clusters are added by the ECO stage of release 1.2 on the routed database
of release 1.1. Every existing cell is held, and the spares are legalized
into the space that the fill covered. ``eco/spare_plan.py`` writes the plan
that the stage reads, and ``scripts/check_spares.py`` checks the final layout
against it.

The figures below come from the routed layout of release 1.1 that ``make
eco-gds`` rebuilt from committed files (``build/eco/flow/6_final.def``,
23,877 registers, 14,772.65 um2 of standard cells), from that build's change
record, and from the setup report of the layout session of release 1.0.

2 Cluster contents
==================

2.1 Cell mix of the release 1.1 change
--------------------------------------

The release 1.1 change added 174 logic cells, 16 registers and 69 repair
cells (``build/eco/flow/reports/eco_changes.txt``). The logic cells are
grouped by function below.

================================ ======= ====== ==================================
Function                         Cells   Share  Masters
================================ ======= ====== ==================================
AND-OR and OR-AND                93      53%    AO32, OA22, AO221, OA331, AO332,
                                                OA332, OA211, AO33, OA21, OAI22
Inverter                         51      29%    INVx1
AND, OR, NOR                     22      13%    AND2 to AND5, OR2, OR4, NOR2
Port buffer                      8       5%     BUFx2
================================ ======= ====== ==================================

Every logic cell has the smallest drive of its function in the library
(x1, or x2 where no x1 exists, as for OA22 and AND2). One cell is SLVT and
the rest are LVT. Of the repair cells, 42 are hold buffers (HB1xp67) on the new scan
shift paths, 15 are BUFx2 and 12 are BUFx3 to BUFx6f. The 16 registers are
8 ``clk`` and 8 ``hclk`` flops.

2.2 Contents of a cluster
-------------------------

The spares are LVT, like the change, because SLVT is kept to critical paths.
Complex AND-OR cells are built in a metal change from AOI and OAI cells with
inverters, and AND and OR cells from NAND and NOR cells with inverters, so
the cluster holds the inverting forms. A small control fix, such as one
enable bit with its load, reset and read-back logic, takes one flop and about
ten gates. Because every control register has a cluster within half the
reach (section 5), such a fix finds about four clusters within the full
reach. The cluster holds the cells below.

=================== ===================== ====== =========== ==========================================
Cell                Master                Count  Area (um2)  Reason
=================== ===================== ====== =========== ==========================================
Inverter            INVx1_ASAP7_75t_L     3      0.1312      29% of the change, and the inversions that
                                                             the inverting forms need
NAND2, NOR2         NAND2x1, NOR2x1       2 + 2  0.3499      AND and OR terms (13% of the change)
AOI21, OAI21        AOI21x1, OAI21x1      1 + 1  0.2333      AND-OR terms (53% of the change)
AOI22, OAI22        AOI22x1, OAI22x1      1 + 1  0.2916      AND-OR terms and two-way selects
XOR2, XNOR2         XOR2x2, XNOR2x2       1 + 1  0.3208      compares and toggles of a control fix
Buffer              BUFx2, BUFx4          1 + 1  0.1750      repair of a longer wire (27 repair
                                                             buffers for 190 cells in release 1.1)
Scan flop           SDFHx1_ASAP7_75t_L    1      0.3645      one bit of state, ``clk``
Tie high, tie low   TIEHIx1, TIELOx1      1 + 1  0.0875      constants for a fix
Tie source          TIELOx1_ASAP7_75t_L   1      0.0437      ties the cluster's inputs
**Cluster**                               19     1.9975
=================== ===================== ====== =========== ==========================================

XOR2 and XNOR2 are taken at x2 because the x2 cells are smaller than the x1
cells in this library (0.160 against 0.175 um2), and the fractional sizes
are barred. No hold cell is taken, because each spare flop is in its chain
from release 1.2 on, so a later change adds no shift path.

2.3 Clusters with ``hclk`` flops
--------------------------------

The register block has 63 ``hclk`` registers (the AHB side, the request
crossing and the reset synchronizers). Each cluster that is the nearest
cluster of an ``hclk`` register holds two ``hclk`` scan flops besides its
``clk`` flop, because release 1.1 needed one ``hclk`` flop for each bit that
crossed to the core side. This variant has 21 cells in 2.7265 um2.

A cluster holds a ``clk`` flop only where a register on an ungated ``clk``
leaf lies within the reach of its centre, and ``hclk`` flops likewise. The
ten clusters over the gated stacks at the east end have none (section 8), so
they hold 18 cells in 1.6330 um2.

3 Connections
=============

Each cluster has its own tie-low source. Every input of a spare gate and the
D pin of every spare flop is on the source's net, which drives nothing else.
With all inputs low, every spare gate holds a steady output and draws no
crossover current. A tie-high source would be no better for any of these
cells. The spare TIEHI and TIELO cells are separate from the source, so that a
fix that needs a constant leaves the source's net unchanged. Outputs are
left open.

Each spare flop is connected as follows:

- The clock is the nearest net of its clock that no clock gate drives,
  either a leaf that serves ungated registers or the clock input of a clock
  gate. A net that already carries a spare flop counts as one reach farther
  away, so that no net takes a second stub while a free one lies within the
  reach. A gated leaf would only clock the flop when an unrelated enable is
  set, and a fix that needs an enable builds it from spare gates.
- D is tied low, so the flop holds a known value in functional mode and in
  capture.
- SE is on the scan-enable buffer that serves the nearest scan flop.
- The flop is stitched into a chain of its own clock, ahead of the nearest
  link whose predecessor is neither a synchronizer's first stage nor the
  link's functional source. Its QN drives only that link's SI.

A later change thus moves only the D and QN connections in metal, and full
scan still holds. A flop left out of the chains would have to be stitched in
metal when it is used, which changes the chain order and the test patterns.
The 126 spare flops lengthen the ``clk`` chains by 116 flops in all, and the
``hclk`` chain from 63 to 73 flops. Every spare is marked dont-touch, so
repair neither removes nor resizes it.

SDFHx1 has no reset. A fix that needs a reset value gates D with the
synchronized reset in spare gates, as the design's own registers do.

4 Reach
=======

4.1 Stage budget
----------------

The worst ``clk`` path of the released layout (``u_regs.counter[416]`` to
``u_regs.counter[447]``, setup at SS) passes 26 gates. Its window is the
period less the clock uncertainty, the setup time and the clock-to-Q delay,
which gives the budget of one stage:

.. code-block:: text

   window = 869.565 - 26.00 - 23.74 - 81.30   = 738.5 ps
   stage  = 738.5 / 26                         = 28.4 ps

4.2 Wire of one stage
---------------------

A spare gate that joins a path drives the wire back to the logic it joins.
Its delay is estimated with the Elmore model of a minimum driver, a wire of
length L and one gate input at its end:

.. code-block:: text

   t(L) = Rd (c L + C) + r L (c L / 2 + C)

The values below are used. The driver resistance is the slope of the
library's delay against load for a rising output at 20 ps input slew, and
the wire values are those that the flow sets for signal wires with
``set_wire_rc``, from the kit's correlated RC settings.

================================= =============== ==============================
Quantity                          Value           Source
================================= =============== ==============================
Rd, drive resistance              5.07 kohm       NAND2x1 and INVx1, LVT, SS
C, load                           1.0 fF          x1 gate input (0.92 to 1.21 fF)
r, wire resistance                0.0323 kohm/um  ``set_wire_rc -signal``
c, wire capacitance               0.1733 fF/um    ``set_wire_rc -signal``
================================= =============== ==============================

Setting t(L) to the stage budget gives the reach:

.. code-block:: text

   0.00280 L^2 + 0.911 L + 5.07 = 28.4 ps      L = 23.86 um

The reach is 23.8 um of Manhattan distance, since routed wires run in x and
y. The estimate leaves out the gate's own delay at zero load (about 8 ps for
INVx1 and 13 ps for NAND2x1), so it holds for paths that have at least that
much slack, which the paths of a metal fix are chosen to have.

5 Number and places
===================

5.1 Method
----------

``eco/spare_plan.py`` places the clusters so that every register has a
cluster centre within its reach. Registers of the control logic listed
below take half the reach, 11.9 um, which makes the clusters about four
times as dense there.

================== =================================================== =========
Unit               Control registers                                   Registers
================== =================================================== =========
``u_regs``         all                                                 632
``u_table``        hit stage (``result_*``, ``stage3*``)               272
``u_burst``        all                                                 596
``u_arbiter``      all                                                 857
``u_collector``    all                                                 1,622
``u_stack``        ``pointer``, ``count``, ``checkpoint_valid`` and    112
                   ``fe_known`` of each thread
``u_context``      all                                                 101
================== =================================================== =========

Candidate centres lie on a 2.16 um grid in the core. A candidate is dropped
if it lies on a macro or within 2.16 um of one, or if the free area (fill
and empty sites) within 3.24 um of it is less than four clusters' area. The
centres are then chosen greedily, each time the candidate that reaches the
most registers not yet reached, with ties broken by position, until every
register is reached. The reach is shortened by 2.16 um while choosing, so
that legalization may move a cluster's centroid by that much. Each register
belongs to its nearest cluster, and a cluster is listed under the unit that
holds most of its control registers, or most of its registers if it has no
control register.

5.2 Result
----------

The plan has 126 clusters, from x = 3.24 um to x = 536.76 um along the
strip. The clusters are listed by unit below, with the mean number of
registers to which each is the nearest cluster and the mean distance to the
nearest other cluster.

========== ======== ===================== =====================
Unit       Clusters Registers per cluster Spacing (um)
========== ======== ===================== =====================
stack      40       442                   17.9
collector  31       76                    8.0
arbiter    19       59                    8.5
burst      12       78                    8.5
regs       10       77                    8.4
table      9        52                    24.2
context    3        100                   9.4
event_in   1        61                    17.3
filter     1        181                   17.3
========== ======== ===================== =====================

Five clusters, in the band under the table from x = 286 um to x = 377 um,
hold ``hclk`` flops. On the layout of release 1.1, the worst register is
21.60 um from the nearest cluster centre and the worst control register
9.72 um.

6 Area
======

The spares take the area below, against 14,772.65 um2 of standard cells
(taps and fill excluded) in the layout of release 1.1.

.. code-block:: text

   111 clusters x 1.9975 um2                    = 221.72 um2
    10 clusters x 1.6330 um2 (without flops)    =  16.33 um2
     5 clusters x 2.7265 um2 (with hclk flops)  =  13.63 um2
   spares                                       = 251.68 um2
   share = 251.68 / 14,772.65                   = 1.70%

7 Plan file, check and picture
==============================

The generator reads the DEF and the cell LEFs and writes the plan as JSON
and as a Tcl dict for the stage, with a short report:

.. code-block:: text

   python3 eco/spare_plan.py --def build/eco/flow/6_final.def --lef-dir build/kit/lef \
       --out spares.json --tcl spares.tcl --report spare_plan.txt

Its options ``--reach`` and ``--control-reach`` (defaults 23.8 and 11.9 um)
and ``--margin`` (2.16 um) set the figures of section 5. The plan has the
form below (units in micrometres). Cell names begin with ``spare_`` and the
name of their cluster, and the kinds are ``gate``, ``flop`` (with its
``clock``), ``tie`` and ``source``.

.. code-block:: text

   {"reach_um": 23.8, "clusters": [{"name": "spare_000", "unit": "arbiter",
     "x_um": 3.24, "y_um": 39.96, "cells": [
       {"name": "spare_000_inv_0", "master": "INVx1_ASAP7_75t_L", "kind": "gate"},
       {"name": "spare_000_flop_0", "master": "SDFHx1_ASAP7_75t_L", "kind": "flop", "clock": "clk"},
       {"name": "spare_000_tie_source", "master": "TIELOx1_ASAP7_75t_L", "kind": "source"}]}]}

``scripts/check_spares.py`` checks a final layout against the plan, the
chain record that the stage wrote beside the layout and the revision that
the layout must read. ``make check-spares`` runs it on the layout of
release 1.2 as follows:

.. code-block:: text

   python3 scripts/check_spares.py --def build/eco12/flow/6_final.def \
       --plan build/eco12/flow/spares.json --lef-dir build/kit/lef \
       --chains build/eco12/flow/reports/scan_chains.txt --revision 0x12

The check fails if an input is missing, ``--chains`` and ``--revision``
included, or if any item below does not hold:

- Every planned spare is in the DEF, placed, with its planned master, and
  no other ``spare_`` cell is there.
- Every spare gate input and every spare flop D is on a net whose only
  driver is a tie cell of its own cluster.
- No spare output has a load, except a flop's QN, which may drive only SI
  pins (through buffers) or a ``scan_out`` port.
- Every spare flop's CLK traces through buffers to its planned clock port
  with no clock gate on the way, and its SE traces to ``scan_en``.
- Every chain of the record, traced in the DEF from its ``scan_out`` port
  back to its ``scan_in`` port, has the length and end flops that the
  record gives. The flops of a chain other than spares must all trace to
  one clock, which is taken as the chain's clock.
- Every spare flop is in a chain of its own clock. Its SI is driven,
  through buffers and inverters, by the previous flop of the chain (or the
  ``scan_in`` port), and its QN drives the SI of the next flop alone (or
  the ``scan_out`` port).
- The centroid of every cluster is within the legalization margin of
  section 5.1 of its planned centre, and every spare cell is within 5.40 um
  of its centroid.
- Every register (SDFH or DFF, spares excluded) traces to ``clk`` or
  ``hclk``, is within the reach of the centroid of a placed cluster, and is
  within the reach of a spare flop of its own clock, measured to the placed
  flop.
- There are exactly 16 revision cells, a TIEHI ``u_high`` and a TIELO
  ``u_low`` for each bit of the field. The two cells of a bit are in one row
  and abut. Exactly one of their outputs is on a net, that of ``u_high``
  where the bit is set in the revision and that of ``u_low`` elsewhere. The
  net must reach the D pin of ``u_regs.read_data[b]`` through at most 16
  levels of combinational cells, and the D pin of no other ``read_data``
  bit.

A later release that uses spares passes its change record with ``--used``
(``make check-spares-13`` for release 1.3). The spares that the record's
``used_spare`` lines name are then exempt from the tie and open-output
rules. Each must instead have every input driven and at least one load, on
the net and with the master that the record gives, and a used flop must
stay in its chain, where its QN may drive logic besides the next SI. A spare
that drives a load without a record line fails, as does a recorded spare
outside the plan, and every other spare is checked as above. A revision cell
counts as read only where its net has a load.

The limit on the spread of a cluster is derived from the plan. A centre is
kept only where the free area within 3.24 um holds four clusters, and the
stage fills the free sites nearest the centre first, so every cell is
expected within 3.24 um of its planned centre. The centroid may lie 2.16 um
from that centre, which gives 5.40 um from cell to centroid. The fanout of
each cluster's tie source is reported without a limit, because neither the
Liberty files nor the constraints set a maximum fanout.

The check gives the figures below on the layout of release 1.2, which
passes. Distances are Manhattan, between cell centres.

================================================ ===== ===== =====================================================
Item                                             Value Limit Worst case
================================================ ===== ===== =====================================================
Centroid to planned centre (um)                  0.85  2.16  ``spare_113``
Spare cell to its centroid (um)                  3.82  5.40  ``spare_110_flop_0``
Spare flop to its centroid (um)                  3.82  5.40  ``spare_110_flop_0``
Tie source fanout                                34    none  ``spare_089_tie``
Spare flops linked in a chain of their clock     136   136
Register to a cluster centroid (um)              22.00 23.80 ``gen_thread[0].u_stack.gen_checkpoint[2].value[12]``
``clk`` register to a ``clk`` spare flop (um)    23.54 23.80 ``gen_thread[4].u_stack.top_copy[23]``
``hclk`` register to an ``hclk`` spare flop (um) 8.75  23.80 ``u_regs.hrdata[3]``
Revision read from the connected cells           0x12  0x12
================================================ ===== ===== =====================================================

Each revision net reaches its ``read_data`` flop through 5 or 6 cells. The
check does not see the dont-touch marks, which the DEF does not hold, nor
the routing of the tie nets, nor whether a flop's leaf is the nearest
ungated leaf of its clock. It checks that each revision net reaches its
``read_data`` flop, not the logic function on the way, and it does not
shift the chains, which the scan check simulates. On the layout of release
1.1, which has no spares, it fails with every planned spare and every
revision cell missing.

The picture of the layout marks each cluster by a yellow box of at least
5 pixels when ``-rd spares=1`` is given to ``flow/picture.py`` (or
``PICTURE_SPARES=1`` is set, as in ``make picture PICTURE_SPARES=1``). Without
it, the picture is the same as before.

8 Limits
========

The clusters serve a fix of a few gates and one flop near any register, and
up to about 30 gates where several clusters lie within the reach, on a path
with at least one stage budget of slack. On the layout of release 1.2, 86% of
the control endpoints have that slack and 63% have two budgets. The arbiter
(median 38 ps) and the collector (median 55 ps) have the least, so a fix on
one of their near-critical paths, or a wide one such as saturating a 32-bit
counter on the counters' critical path, may need the base layers.

A new crossing needs two flops of the destination clock in series, which two
neighbouring clusters provide. A spare flop that becomes a synchronizer's
first stage must have its chain link moved to the next flop in metal, since
no chain may continue from a first stage.

The stack entries in the east of the strip are all behind clock gates. For
10 of the clusters there, the nearest register on an ungated ``clk`` leaf is
farther than the reach, and at most 51.41 um away (``spare_124``, at the
east end). A first layout gave these clusters flops, and hung seven of them
on one such leaf, which raised the clock slew at their pins to 84 ps at SS
and moved the 14 flops already on that leaf by 25 ps. The clock input of a
nearby clock gate was tried next, but it is clocked about 100 ps ahead of
the leaves, which cost hold buffers on every scan link. These clusters
therefore hold no flop, and no leaf takes a second spare flop while a free
leaf lies within the reach (``runs/r12_spares.rst``). A fix that needs a
flop in the gated stacks uses one of the nearest clusters with a flop, up
to 79 um away, or the base layers. Registers behind clock gates are
measured against the spare flops but not judged.

The plan places cluster centres only. Where the cells land depends on the
stage's legalization, and the check measures the reach from the centroid of
the placed cells.

9 Release 2.0
=============

The 1.25 GHz grade lays the block out anew, so its plan is derived by the
same rule from the grade's own legal placement (``2_3_detail_place``), with
the same reach, margin and cluster contents. The clusters go into free runs
of the rows nearest their centres before the clock trees are built, and
every spare cell is locked there. A spare flop takes the clock port's net,
so the tree builder gives it an ungated leaf, and it joins a chain when the
tree stage cuts the chains again along the trees. The plan of the grade's
release layout has 137 clusters with 2,606 cells (1.96% of the
standard-cell area, 140 flops), and ``make check-spares-g125`` finds every
register within 23.80 um of a cluster and the revision read as 0x13
(``runs/r14_grade.rst``, section 3).

A plan taken from the global placement stopped on a register that the
placer had left in the 1.08 um gap between two table columns, where no
candidate centre lies, so the plan waits for legalization.
