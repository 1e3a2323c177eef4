R18 Write data checked against the fabric reset in release 2.3
==============================================================

Release 2.3 is release 2.2 with one more defect of the register block's
clock crossing mended, and it serves both bins. A master that is reset with
the fabric can drive other data on ``hwdata`` as soon as ``hresetn`` falls.
In releases 1.0 to 2.2 a write whose first data-phase edge samples
``hresetn`` low is still performed, with the data taken at that edge, and
the 1.15 GHz bin (release 1.3) also keeps the two defects that 2.2 mends.
The mend is a functional ECO on the routed database of release 2.2, signed
off at the limits of the low-power 1.25 GHz grade (``signoff/cgp_lp.toml``)
and at those of the 1.15 GHz bin (``signoff/cgp_lp115.toml``). This record
gives the defect and its test, the layout, the sign-off and what was not
checked.

1. Defect and mend
------------------

Release 2.2 loads the write data at the first edge of the data phase, H + 1
for an access taken at edge H, and raises ``req`` at that edge when no
earlier handshake is running. The fabric reset synchronizer samples
``hresetn`` first at that same edge, and ``fabric_reset`` rises two edges
later, so the core performs a write whose data was taken after the master
had been reset.

``eco/rtl_23.patch`` connects the second stage of the fabric reset
synchronizer, ``reset_early``, to the register block and adds three
``hclk`` registers. ``data_late`` and ``data_check`` delay the data-phase
flag by two edges, and ``data_good`` holds the result of the check. At edge
H + 3 ``reset_early`` holds the sample taken at H + 1, and a write's
``req`` may rise from then on only if that sample showed ``hresetn`` high.
If it was low, ``req`` stays low and the fabric reset clears the access at
the next edge. Reads keep their timing. A write's ``req`` rises two hclk
edges later than before, so an isolated write ends with OKAY two hclk
cycles later. The ID reads revision 0x23, and sections 2.4, 3.2, 3.5 and 4
of the interface specification give the new edges and the rule.

2. Tests
--------

``eco/test_23.patch`` sets the expected ID, moves the bench's edges of a
performed write to the third wait state (the race and window checks of the
cases), and adds a sweep to ``+test=resets``. It was written from the
specification without the RTL. The fabric reset falls at ten steps through
each of the first two data-phase cycles of a CTRL write, 100 ps or more
from an hclk edge, for 4 to 8 hclk cycles, with the write alone and behind
a read of ID. The master drops ``hsel`` and ``htrans`` and drives other
data on ``hwdata`` at the fall itself. A fall in the first data-phase cycle
must leave CTRL at its old value, and a fall in the second must give the
written value for a write alone and either value behind a read.

Run ``f23`` ran the patched bench on the RTL of 2.2 and of 2.3 at both core
periods (``tests/run_bench.py``):

=============================== ===================================== ===========
Run                             RTL of 2.2                            RTL of 2.3
=============================== ===================================== ===========
New sweep, first data-phase     100 of 100 fail, CTRL reads           pass, 100
cycle                           0x0000_C612 (the reset master's data) kept
New sweep, second cycle         pass                                  pass, 100
                                                                      written
Race and window checks          fail, write two hclk edges earlier    pass
All 12 runs, 0.87 and 0.8 ns    7 pass, 5 fail                        12 pass
=============================== ===================================== ===========

``+test=resets`` takes 0.9 s at 0.8 ns and 1.0 s at 0.87 ns, up from 0.6
and 0.7 s. The changed window check now holds both possible perform edges
of a write to the case's range, where it held the whole access before,
because a write's data phase now outlasts some of the case windows.

3. Layout
---------

The ECO runs in the stage of release 1.1 on the routed database of 2.2
(``eco/lp23.mk``, ``make lp23-gds``). Two changes to the scripts came out
of its first tries:

============ ================================================ ================
Run          Change                                           Result
============ ================================================ ================
E23a         ECO on E22                                       stopped: revision
                                                              half of bit 0 has
                                                              no net
E23b         ``eco/eco.tcl`` gives a held cell a net again    stopped: no spare
                                                              flop on the new
                                                              register's leaf
E23          ``eco/eco_23.tcl`` places each new register      router +0.26 ps
             beside the nearest spare flop of its clock
============ ================================================ ================

Release 2.2 left the tie-high half of revision bit 0 in place without a
net, and 2.3 reads it again, so ``eco/eco.tcl`` now gives a held cell a new
net when the patch reads it. Releases 1.1, 1.2 and 2.2 rebuild with the
changed script to the same final DEFs (run ``rb23``). The ``hclk`` tree has
few leaves, and the leaf nearest to a new register may hold no spare flop,
so ``eco/eco_23.tcl`` takes the nearest spare flop of the register's clock
on any ungated leaf and moves the register onto that leaf.

The ECO adds 97 logic cells and the three registers, changes 12 pins and
removes 96 cells. The revision output of bit 0 moves back to its tie-high
cell. The new cells start at -99.4 ps on ``u_regs.read_data[12]``, and
the repair resizes 1,349 cells and inserts 296 buffers before the router
ends at +0.26 ps.

4. Sign-off
-----------

``make -j2 lp23-signoff lp115-signoff SIGNOFF_FLAGS=--record`` on layout
E23 in the working build ran the own checks of E23 once and then both
configurations side by side. Run ``e23`` printed SIGNOFF PASS ``cgp_lp``
and run ``e23s`` SIGNOFF PASS ``cgp_lp115``, each with 30 groups passed and
antenna, levels, faults and record not applicable, 69 minutes after the
make started.
Both wrote their figures to ``runs/signoff.csv``. The own checks
(``make lp23-own-checks``, with the spares at revision 0x23, the slot
against 2.0, the macro clock edges, 16 scan chains and latency 6) passed,
as did ``make check-gates-lp115``, the netlist bench at 0.87 ns, and ``make
equiv-lp23`` (run ``eq23``, 27 s). ``make check-views-lp115``, added after
the runs, holds the views to the budgets of the 1.15 GHz bin and passed with
61.0 ps of least margin, against 22.6 ps at 1.25 GHz. ``make lp23-test`` passed the bench with
its four-state run (13 of 13), the wrap test and every hand-made mutant.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1245 s
   PASS  mutants      2 of 2 items passed, 3189 s
   PASS  drc          3 of 3 items passed, 3046 s
   SIGNOFF PASS cgp_lp: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS cgp_lp115: 30 passed; not applicable: antenna, levels, faults, record

The table compares release 2.2 with release 2.3 in each bin.

========================================== ============= ============= =============
Figure                                     2.2 (e22)     2.3 (e23)     2.3 (e23s)
========================================== ============= ============= =============
Core clock period (ns)                     0.8           0.8           0.869565
Setup slack, SS (ps)                       +3.40         +2.97         +47.08
Hold slack, FF (ps)                        +12.21        +12.21        +12.21
Power, workload at TT (mW)                 86.854        86.899        80.986
Standard-cell power (mW)                   9.537         9.582         8.917
Synthesized cells                          59,135        59,071        59,071
Placed standard cells                      77,625        77,969        77,969
Standard-cell area (um2)                   14,763.3      14,786.0      14,786.0
Port-register skew, ``clk`` SS (ps)        21.3          21.3          21.3
Worst slew (ps, limit 320)                 242           242           242
Static drop, worst rail                    1.68%         1.68%         1.55%
Mutants caught                             29 of 30      29 of 30      29 of 30
Scan chain 15, ``hclk`` flops              80            83            83
========================================== ============= ============= =============

Run ``cln11`` checked the release from a clean clone of ``2e62315`` with
an empty build. ``make -j2 lp23-signoff lp115-signoff
SIGNOFF_FLAGS=--record`` built the chains from 1.0 to 1.3 and from 2.0 to
2.3 and printed SIGNOFF PASS ``cgp_lp`` and SIGNOFF PASS ``cgp_lp115`` in
85 minutes, with 29 groups passed each and the lock group not applicable,
since the clone has no copy of the locked limits beside it. The figures it
recorded equal the committed ones, and the final DEFs of releases 1.0 to
2.3 and of the layout of 2.1 equal those of the working build byte for
byte (``lp23`` MD5 8e7a8eb4). The sign-offs of releases 1.0 to 2.0 were not
run again in this clone.

The 1.15 GHz bin counts the macros at the fixed powers of its own limits
(1.4 and 0.9 mW) and the workload at its own period, so its power and drop
are lower. Its standard-cell power is the sum of the clock, register and
logic figures, since its limits set no bound on it. The one surviving
mutant is that of releases 2.0 to 2.2 (``u_context.key[4]``).

The Liberty views of ``views/2.3/`` are written with the constraints of
the 1.25 GHz grade. Run ``v115`` wrote the slow view again with those of
the 1.15 GHz bin: the LEF is the same and the Liberty differs only in the
``minimum_period`` of ``clk`` (799.20465 against 799.20471 ps), so one set
of views serves both bins.

5. Not checked or weak
----------------------

* The sweep places the fall at ten steps per hclk cycle and at least 100 ps
  from an edge. Falls inside the synchronizer's aperture may resolve either
  way at the data register and at the first flop, and were not simulated.
* A write's data phase is two hclk cycles longer. The locked cases' windows
  were set for the earlier timing, so the bench now checks the perform
  edges against them rather than the whole access.
* The ECO's repair resized 1,349 cells and added 296 buffers, far more than
  the change itself, to bring the new cones from -99.4 ps back to the
  router's +0.26 ps. A gentler repair was not tried, since E23 passed.
* ``eco/lp23.mk`` repeats make boilerplate of the earlier release files
  (four shape-only pairs in ``duplicates``).
* Release 1.3 is not mended in its own layout. The 1.15 GHz bin takes
  release 2.3 instead, so 1.3 keeps all three defects.
