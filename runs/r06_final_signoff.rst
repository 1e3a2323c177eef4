R06 Sign-off of R21 and the last slew miss
==========================================

The whole sign-off ``full3`` ran on the layout of R21, which carries the denser
M7 and M8 straps of R05, with the drop fed at the assumed bump array. It was
run with ``--record`` and wrote ``runs/signoff.csv``.

1. Result
---------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst rebuffer56996/A 0.3406 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst rebuffer56996/A 0.3406 ns (at most 0.32)
   SIGNOFF FAIL cgp (not signed off): 27 passed; failed: electrical

The main figures were +16.95 ps of setup slack (``func``, SS), +7.40 ps of
hold slack (``func``, FF), 82,083 placed cells in 14,954 um2, 68.6%
utilization, 182.7 mW and 2.54% of drop.

2. The slew miss
----------------

The pin is the far end of a 138 um net from ``rebuffer56995`` (BUFx3, at
x = 277 um) to ``rebuffer56996`` (x = 415 um) on the path from
``u_regs.increment[18]`` to the counters, which also feeds a scan input. The
layout session's own extraction gives 116 ps of slew there, against the
sign-off's 341 ps, so its repair sees nothing to do. The attempts below were
made in the ECO stage and judged by that stage's own figures.

==========================================  ==============  ======  ===============
ECO repair                                  Buffers added   WNS     Kept
==========================================  ==============  ======  ===============
``repair_design``                           1               +14.6   yes
with 10% slew and load margins              1               +14.6   same database
with nets split above 100 um                612             -32.2   no
with nets split above 130 um                124             -3.7    no
==========================================  ==============  ======  ===============

The margins changed nothing, because the net is within its limit in the
session's estimate, and splitting long nets cost setup elsewhere. The item is
listed in ``signoff/pending`` with its figure. A fix that holds is a
buffer placed by hand at the middle of that one net, followed by a new
sign-off; it was not made.
