================================
Roseg-CGP integration notes
================================

1 Block
=======

Roseg-CGP is the call-graph instruction prefetcher placed once in each core.
It sits as a 5:1 strip between the instruction cache (north) and the branch
unit (south), takes calls, returns and flushes from the branch unit and demand
misses from the instruction cache, and sends demand and prefetch requests to
the L2. It is one flat level named ``cgp`` with 36 SRAM macros. Its ports and
registers are given in the interface specification.

2 Clocks and resets
===================

The block takes two asynchronous clocks and one active-low reset for each.

============ ============== =============== ===============================
Pin          Frequency      Minimum reset   Notes
============ ============== =============== ===============================
``clk``      1.15 GHz       \-              Core clock, south edge, middle
``rst_n``    \-             16 clk cycles   Shared with the L2
``hclk``     500 MHz        \-              Fabric clock, east edge
``hresetn``  \-             4 hclk cycles   Fabric reset
============ ============== =============== ===============================

Both resets may be asserted and released asynchronously, because each passes a
synchronizer inside the block. In the shift mode both clocks run at 100 MHz.

After ``rst_n`` rises, the first event or miss can be accepted three edges
after the first edge that samples it high. The table and the filter are then
cleared for 256 cycles, during which events are accepted but make no lookup.
Register accesses end with ERROR while the core reset is seen on the fabric
side, which lasts two or three hclk cycles beyond the core reset. After
``hresetn`` rises, the fabric must wait three hclk cycles before it selects
the block, because an earlier access ends with ERROR. While ``hresetn`` is
low the fabric must drive IDLE or keep ``hsel`` low.

3 Port timing
=============

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's port registers. Every input is assumed to be
driven by ``BUFx4_ASAP7_75t_L``.

==================== ======== =============== ================= ==========
Interface            Clock    Input delay     Output delay      Load
==================== ======== =============== ================= ==========
Event (``ev_*``)     clk      390 ps          390 ps            4 fF
Miss (``miss_*``)    clk      350 ps          350 ps            4 fF
L2 (``l2_*``)        clk      435 ps          435 ps            10 fF
AHB-Lite (``h*``)    hclk     800 ps          800 ps            4 fF
Scan (``scan_*``)    both     40% of period   40% of period     4 fF
==================== ======== =============== ================= ==========

Every output comes from a flip-flop, and no output depends on an input in the
same cycle. The port registers are kept on the balanced clock tree, so the
chip's clock must arrive at the block's ``clk`` pin with the insertion delay
that the chip's own budget assumes.

4 Pins
======

The pins are placed on the edges facing their neighbours.

========================================== ========== ======== ======
Interface                                  Edge       Layer    Pins
========================================== ========== ======== ======
Miss port                                  North      M5       47
Event port, ``clk``, ``rst_n``             South      M5       108
L2 port                                    West       M4       57
AHB port, ``hclk``, ``hresetn``, scan      East       M4       121
========================================== ========== ======== ======

5 Power
=======

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh
only. Its supply pins are the 21 M9 straps of each rail, 25.92 um apart. The
sign-off assumes a bump array that puts a 16 um bump on every other M9 strap of
each rail, about 52 um apart, in two rows at y = 28.08 and 82.08 um of the
block. The chip's bump plan must give at least that. The figures below come
from the workload run on the routed netlist (run R21). They are estimates,
because the macros have a typical-only model.

================================= ==========
Item                              Value
================================= ==========
Macros                            164.5 mW
Logic, clock and leakage          18.2 mW
Total at the typical corner       182.7 mW
Power density                     3.2 W/mm2
Worse rail's static drop          2.54%
================================= ==========

The block's static drop is at most 3% of each rail, measured from its M9
supply points. The drop of the chip's grid above those points adds to it and
must be budgeted by the chip.

6 Scan
======

The block has full mux-D scan with 16 chains, ``scan_in[15:0]`` to
``scan_out[15:0]``, under ``scan_en``. Chain 15 holds the ``hclk`` domain and
chains 0 to 14 the ``clk`` domain, so each chain is shifted by one clock.
Chains 0 to 14 hold about 1,640 flip-flops each and chain 15 about 60.
``scan_en`` also opens every clock gate. The SRAM macros are not on the
chains. The modes are ``func`` and ``shift``, and the shift mode runs both
clocks at 100 MHz.

7 Hand-off views
================

The Makefile builds the views below from the block's routed database. None of
them is kept in the repository.

=========== ===================================================================
View        Contents
=========== ===================================================================
GDS         Layout of the block with the macro and cell layouts merged in
LEF         Abstract with the outline, pins and their layers, and obstructions
Liberty     Timing model of the block's ports at the sign-off corners
Netlist     Verilog netlist of the routed block, with the scan chains stitched
SPEF        Parasitics extracted from the routed layout
SDC         Constraints of the ``func`` and ``shift`` modes
=========== ===================================================================

Timing in the Liberty view rests on the macros' typical-only model and is an
estimate in every corner.

8 Neighbours
============

The L2 must do the following:

* return each tag exactly once, and only after it has accepted the request;
* share ``rst_n`` with the block and return no completion for a request
  accepted before ``rst_n`` rises;
* serve two requests for one line, each with its own tag;
* drive each completion within 14 cycles after the cycle in which the request
  was accepted, where one request per cycle is expected.

The branch unit sends one event per cycle at most. It saves a checkpoint with
a call or a return, and the saved state is the state after that event. It
corrects a mispredicted indirect call by a flush to a checkpoint saved before
the call, followed by the call again with the right target.

The instruction cache sends each demand miss once, as a line address with its
thread. The fabric makes word accesses only, and treats an ERROR response as a
refused access with no effect.
