==============================
Roseg-CGP release 1.2 ECO plan
==============================

1 Change
========

Release 1.2 prepares the released layout for changes made in metal only. It
adds clusters of spare cells along the strip and a revision field in ID bits
7:0, and it changes no other function. Release 1.2 reads ID as 0x4347_5012.
The field and the way a later release changes it are given in section 3.4 of
the interface specification, and the spare plan in ``doc/spares.rst``.

The change is made by a scripted ECO stage on the routed database of release
1.1. The RTL, patches, stage and sign-off of releases 1.0 and 1.1 are not
edited, and ``make gds`` and ``make eco-gds`` still rebuild them.

2 RTL change
============

The change is held in ``eco/rtl_12.patch``, which applies after the two
patches of release 1.1, and ``eco/test_12.patch`` for the testbench. The
following table lists what the RTL change adds or changes.

====================================== ====== =========================================
Item                                   Clock  Change
====================================== ====== =========================================
``rtl/cgp_revision_cell.sv``           none   New wrapper. A tie-high and a tie-low
                                              cell, both kept by synthesis, of which
                                              the parameter ``VALUE`` selects one.
``u_regs.g_revision[7:0].u_cell``      none   Eight revision cells, set from
                                              ``REVISION`` in ``cgp_pkg`` (0x12).
``u_regs.read_data[7:0]``              clk    Next state reads the revision cells for
                                              ID in place of the constant 0x01.
====================================== ====== =========================================

No register or port is added. Because synthesis keeps both cells of each pair
and cannot see through them, the read logic of every bit takes its value from
the tie net, so moving the connection from one cell of the pair to the other
changes the bit without a change of logic.

3 Layout change
===============

The stage runs the release 1.1 ECO script (``eco/eco.tcl``) with the steps of
release 1.2 (``eco/eco_12.tcl``). Its steps are:

1. The patched RTL is synthesized with the release 1.0 synthesis script.
2. ``eco/cone_patch.py`` finds the changed register cones against the layout
   netlist of release 1.1. The revision cells are taken as free values, so
   the cone of every one of the eight bits is patched, also where the new
   value equals the old constant. The revision cells keep their RTL names.
3. The new cones are added, the read data pins are connected to them, and the
   gates left without a load are removed.
4. The two cells of each revision bit are placed side by side in a gap of the
   fill, where the cell that the read logic uses was first placed.
5. The spare clusters of ``doc/spares.rst`` are placed cell by cell into the
   gaps of the fill nearest to each cluster's centre. Every input of a spare
   gate and the D pin of every spare flop are tied to the cluster's own
   tie-low cell, and outputs are left open. Each spare flop takes the nearest
   clock net of its clock that no clock gate drives (a leaf of ungated
   registers or a clock gate's input), a net that already has a spare flop
   counting one reach farther away, the scan enable of the nearest scan flop, and the nearest link of a scan chain of its clock whose
   predecessor is neither a synchronizer's first stage nor the flop's
   functional source.
6. Spare and revision cells are placed before the cells of the change are
   legalized, and are locked. Every existing cell is held.
7. Repair is limited to the nets of the change: every cell that existed before
   the stage and every net whose pins did not change is marked to be left as
   it is. The record lists each cell that repair adds or resizes with its net,
   and the endpoint and slack of the worst path through it.
8. Only the nets whose pins changed are rerouted. These are the nets of the
   cones, the spares' tie nets, and for each spare flop its clock leaf, its
   scan enable net and the two scan nets of its link. Fill is completed, and
   the database, DEF, netlist and GDS are written.

4 Sign-off
==========

``signoff/cgp_eco12.toml`` includes ``signoff/cgp.limits.toml`` unchanged,
takes the resynthesized netlist of the patched RTL as ``files.synth``, and the
patched bench. Its ``[frozen]`` table starts from the routed layout of release
1.1 and keeps ports, pins, pin order, outline, placement and clock tree. The
spare flops are listed as new sinks of the clock tree, and the removed gates
as removed cells. The table is generated from the stage's record by
``make eco12-frozen-table``. The ceilings on cells added, cells removed and
nets rerouted were derived before the stage first ran and are given in the
run record ``runs/r12_spares.rst``.

The own checks of release 1.0 run again on the layout of release 1.2, with
``scripts/check_spares.py`` in addition, which counts the spares by unit and
kind, checks their ties and clocks, and measures the largest distance from a
register to its nearest cluster against the plan's reach.

5 Using a spare in a later release
==================================

A later release that is made in metal only takes the spares nearest to the
logic that it changes, cuts the tie connections of the inputs that it needs,
connects them and the output in metal, and leaves the base layers as they
are. A spare flop is used by moving its D pin from the tie net to the new
logic and connecting its QN, which stays in its scan chain, so scan and the
clock tree need no change. A revision bit is changed as the interface
specification describes.
