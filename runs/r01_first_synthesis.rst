R01 First synthesis at full size
================================

The first synthesis read the whole RTL with every unit and all 36 macros, at
``STACK_DEPTH`` = 16, with the functional constraints at 0.869565 ns.

1. Result
---------

The figures below are from the synthesis report (slack by ideal clocks and
fan-out wire estimates, before any repair).

============================  ==============
Figure                        Value
============================  ==============
Cells                         63,640
Registers                     23,859
Area, cells and macros        34,876 um2
Area, cells alone             10,904 um2
Worst setup slack             -210 ps
============================  ==============

The 20 worst endpoints all started at ``l2_done_valid`` (435 ps input delay)
and ended in the prefetch queue of the arbiter::

    435.0   input delay and latency
    669.3   OR4x2  fanout 16   free tag choice
    838.5   OR2x4  fanout 59   load decision
   1030.9   arrival at u_arbiter.queue[11][10]/D      slack -210.2

2. Diagnosis and fix
--------------------

A completion freed its tracker slot and made it available at the same edge,
so the late completion input steered the load decision, the candidate push
and the write enables of 720 queue flops. The slot is now given out from the
edge after its completion. With 16 tags, one request per cycle still holds
for completions within 14 cycles of acceptance, and 16-cycle completions give
16/18 requests per cycle. The specification, the reference model and the
testbench were changed together.

3. Sizing parameter
-------------------

The stacks hold 18,480 of the 23,859 registers at 16 entries. Each entry of
depth adds 768 flip-flops and 8 clock gates over the eight threads, about 800
cells. The first layouts (R02) placed 100,311 cells, 22,212 of them hold cells
on scan links, and the estimate without those was about 78,000, so 16 entries
were taken as nearest the planned 80,000 placed cells and ``STACK_DEPTH``
stayed at 16. The routed block of R21 has 82,083 placed cells. By the same
800 cells an entry, and about 1.3 placed cells a synthesized one, 15 entries
would give about 81,000 and 14 about 80,000. The difference of 2.6% was not
judged worth a change after RTL freeze, and the depth stays at 16.
