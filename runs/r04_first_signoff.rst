R04 First whole sign-offs
=========================

Two whole sign-off runs were made in both modes at the slow and fast corners:
``full1`` on the layout of R19 and ``full2`` on R20, which carries the fixes
that ``full1`` called for. Each read a copy of the layout taken when it
started, so that later flow runs could not change its inputs.

1. full1 on R19
---------------

``full1`` was stopped after its timing, layout and logic groups had run,
once its two failures were understood. The timing passed (36 of 36 slack
items) and so did equivalence, LVS, macros, grid and placement. It failed:

.. code-block:: text

   FAIL  structure  33 unread inputs not listed under [[allow]]: ev_target[0] ...
   FAIL  crossings  34 crossings with no [[crossing]] entry: u_core_reset.reset (clk)
                    to u_regs.u_core_reset_sync.first (hclk), u_regs.ack ...
         fail reset/rst_n: stage 1 of 2 (u_core_reset.reset_early) must feed one
                    flip-flop of its own clock and nothing else, and feeds
                    u_arbiter.buffer_valid[0], ...

The unread inputs are by design (the hash drops the low four bits of a
function entry, HTRANS[0] is not needed, CTRL takes four bits of a write) and
are listed with that reason. The crossing entries had named the request fields
as synchronizers. They are now listed by scheme: the request, acknowledge and
core reset state as synchronizers, and the request fields and read data as
qualified data. The reset synchronizer's first stage fed the ready flops and
the L2 output buffer directly, which is a real fault: a metastable first stage
could reach them. A third flop now gives the block reset, and the second stage
closes the ports one edge ahead of it (review table, row 20).

2. full2 on R20
---------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed  (65575 markers in 14 rules that stock blocks break too)
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  ir           drop/VDD: 3.3009 % (at most 3), 23.1 mV at clkbuf_10_50_0_clk (300.051, 107.19)
                      drop/VSS: 3.5904 % (at most 3), 25.1 mV at clkbuf_macro_19 (341.928, 107.46)
   ERROR record       runs/signoff.csv has no row for cgp
   SIGNOFF FAIL cgp (not signed off): 27 passed; failed: ir, record

The figures were setup slack +10.8 ps, hold slack +6.5 ps, 63,734 synthesized
cells, 14,890 um2 of cells and 182.6 mW at the workload, of which 164.5 mW in
the macros. The drop sat over the whole table zone, from 13 to 23 mV, and
fell to 2 to 7 mV east of it, so the macros' current climbing from M4 through
M5 and M6 to the few M7 and M8 straps was the cause (R05).
