==============================
Roseg-CGP release 1.1 ECO plan
==============================

1 Change
========

Release 1.1 adds a prefetch enable for each thread, so that software can stop
prefetching for one thread that streams through code and pollutes the L2,
while the other seven threads keep prefetching. Learning, updates, demand
misses and the counters are unchanged.

CTRL gains the field ``thread_prefetch_enable`` in bits 15:8, one bit for each
thread, each reset to 1, so CTRL resets to 0x0000_FF13. A hit is sent to the
burst generator only when its confidence reaches ``threshold`` and both
``prefetch_enable`` and its thread's bit are set. The three are sampled at the
edge that loads the hit register, from the values held in the cycle before
it. The interface specification (sections 3.1 to 3.3 and 4) gives the exact
outcome of a write that meets a hit.

The change is made as a functional ECO on the routed database of release 1.0.
The RTL, constraints and layout scripts of release 1.0 are not edited, and
``make gds`` still rebuilds the 1.0 database.

2 RTL change
============

The change is held in ``eco/rtl.patch`` and touches four files. The registers
that it adds or changes are listed below.

================================== ====== ===== ===============================================
Register                           Clock  Bits  Change
================================== ====== ===== ===============================================
``u_regs.request_wdata[11:4]``     hclk   8     New. Carries ``hwdata[15:8]`` of a write
                                                across the clock crossing, with the other
                                                request fields.
``u_regs.cfg_thread_enable[7:0]``  clk    8     New. The field, reset to 1 by the core reset,
                                                loaded by a performed CTRL write.
``u_table.result_qualify``         clk    1     Next state also ANDs the hit's thread bit,
                                                selected by ``stage3.thread``.
``u_regs.read_data[15:8]``         clk    8     Next state also reads the field for CTRL.
================================== ====== ===== ===============================================

The new ``request_wdata`` bits are loaded and held exactly as the existing
bits, so they are covered by the existing qualified crossing of
``u_regs.request_wdata``. No port is added.

3 Layout change
===============

The ECO is a scripted stage (``eco/eco.tcl``) on the released routed
database. Its steps are:

1. The patched RTL is synthesized with the release 1.0 synthesis script.
2. ``eco/cone_patch.py`` finds the changed registers and their fan-in cones.
   It simulates the released layout netlist and the new netlist with the same
   random values on registers, macros and ports (registers pair by name), and
   compares the next state of every register, clock gate, macro input and
   output port. Each net of a changed cone whose values equal those of a net
   of the layout is taken from the layout. The rest of the cone is new.
3. The new cells and registers are added to the database. The new registers
   are scan flops of the same kind as the others, each on the nearest leaf
   of its clock that no clock gate drives. The new registers of each clock
   are stitched into one chain as one segment, ahead of a flop whose chain
   predecessor is neither a synchronizer's first stage nor that flop's
   functional source, so that every chain still shifts and no synchronizer
   stage gains a load. A new load of an input port goes through the port's
   buffer, and a port that had none gets one.
4. The changed register pins are connected to their new cones. Gates that
   are then left without a load are removed.
5. Only the new cells are placed, into the gaps of the fill, with every other
   cell held. Fill cells under a new cell are removed.
6. Timing is repaired with the new cells in place and every other cell held.
   Only nets whose pins changed are rerouted, with the rest of the wiring
   kept, and repair runs once more on the routed nets. Fill is completed,
   and the database, DEF, netlist and GDS are written.

4 Sign-off
==========

``signoff/cgp_eco.toml`` includes the same limits as release 1.0, takes the
resynthesized patched RTL as its synthesized netlist, runs the patched
testbench, and holds the ECO's layout against the released routed layout. The
ports, pin shapes, pin order, outline, placement and clock tree must be
unchanged, apart from the added registers and the removed cells that are
listed with their reasons. Ceilings on cells added, cells removed and nets
rerouted are derived from the size of the synthesized change before the ECO
is run, and are given in the run record.
