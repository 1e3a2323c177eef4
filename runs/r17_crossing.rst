R17 Register block crossing mended in release 2.2
=================================================

Release 2.2 is release 2.1 with two defects of the register block's clock
crossing mended. Both occur when one clock domain alone is reset during a
register access, and both are present in every release from 1.0 to 2.1. The
mend is a functional ECO on the routed database of release 2.1, signed off
at the limits of the low-power 1.25 GHz grade (``signoff/cgp_lp.toml``).
This record gives the defects and their tests, the layouts tried, the
sign-off and what was not checked.

1. Defects and mend
-------------------

The write data register was loaded from ``hwdata`` at the edge at which
``req`` rose. A write that closely follows a read waits in its first wait
state for the read's handshake and raises ``req`` two to four hclk edges
after its address phase. A fabric reset in that wait acts only at the third
edge after ``hresetn`` is first sampled low, so ``req`` could still rise and
take the data that the reset master drives. The read data register was
loaded at every edge at which ``request_sync && !ack`` held. A core reset
clears ``ack`` while the request synchronizer still reads 1, so the register
was loaded again from reset values and the fabric side could end the read
OKAY with them.

``eco/rtl_22.patch`` loads the write data at the first edge of the data
phase, through a new hclk register ``data_phase``, loads no request field
while ``fabric_reset`` is high, and performs no access while ``core_reset``
is high. The ID reads revision 0x22. The behaviour at every port is
otherwise that of release 2.1, cycle for cycle, as the unchanged locked bench
shows.

2. Tests
--------

``eco/test_22.patch`` adds two sweeps to ``+test=resets`` and sets the
expected ID. The first cuts a CTRL write that waits behind an ID read with
a fabric reset of 4 to 8 hclk cycles from each of 23 cycles, the master
driving other data from the edge after ``hresetn`` falls (115 steps). CTRL
must then read its value from before or the written value, which differ in
every CTRL bit. The second starts a core reset of 16 cycles at each of 28
core cycles after a read of CTRL and of BAD_COMPLETIONS is presented, and
checks the data of every read that ends OKAY. Each sweep must see both an
OKAY and an ERROR ending.

Run ``f22b`` ran the patched bench on the RTL of release 2.1 and on the
mended RTL (``tests/run_bench.py``, and the reset test alone at both core
periods):

============================ ================================ =============
Sweep                        RTL of 2.1                       RTL of 2.2
============================ ================================ =============
Fabric reset in a waiting    fails at starts 6 to 9, CTRL     pass
write                        reads 0x0000_C612
Core reset in a read         fails, OKAY with 0x0000_FF13     pass
                             (CTRL) and 0 (BAD_COMPLETIONS)
All 12 runs                  11 pass, 1 fails (15 and 16      12 pass
                             errors at 0.87 and 0.8 ns)
============================ ================================ =============

``make lp22-test`` then passed the bench with its four-state run (13 of 13,
``test=resets`` 1.1 s of 2.8 s in all), the wrap test and every hand-made
mutant.

3. Layouts
----------

The mended RTL was first laid out anew in the flow of release 2.1 (N22).
Its last repair ended at -18.6 ps (TNS -299.6 ps), on the carry chains of
the register block's counters, where a counter bit is launched 58 ps later
than the counter that it feeds. Release 2.1 had passed those paths by a few
picoseconds. Letting the last repair spend more area per period (N22a) left
-16.7 ps, because the chains need rebuilding rather than sizing, so the
setting was dropped. The layout of 2.1 itself rebuilds byte for byte
(``6_final.def`` MD5 98919cc6, as in ``cln9``), so the mend was made as a
functional ECO on it, in the stage of release 1.1 (``eco/lp22.mk``).

============ ============================================ ========= ========= ===========
Run          Change                                       Router    Sign-off  Sign-off
                                                          setup     setup     electrical
============ ============================================ ========= ========= ===========
N22          new layout of the mended RTL                 -18.60    -         -
N22a         N22, last repair at 20 area per period       -20.22    -         -
E22a         ECO, repair margin 4 ps                      -0.95     -         -
E22b         ECO, margin 0                                +2.58     +4.04     fail
E22c         E22b, request fields' clock pins kept        +0.72     +5.04     fail
E22d         E22c, slew repaired on the routed wires      +0.69     +5.07     pass
E22          E22d, new register beside a spare flop       -0.27     +3.40     pass
============ ============================================ ========= ========= ===========

The cone search compares each register's input cone in both netlists with
random patterns. Its patterns never met the new load condition of the
request fields, a mapped address phase while the fabric reset is high, so
``eco/cone_patch.py --changed`` now names those registers. In E22a and E22b
the option also took their clock pins, which joined ``hclk`` at the port,
and sign-off read 0.43 ns of slew on them. Sign-off read two new nets at
0.334 ns in E22c, which repair had seen only on estimates, so
``eco/eco_22.tcl`` repairs slew again on the routed wires. In E22d the new
register lay 65 um from the nearest hclk spare flop, beyond the spare plan's
reach of 23.8 um, and ``make check-spares-lp22`` failed, so E22 places it
beside the nearest spare flop on its clock leaf.

The ECO adds 152 logic cells and the register, changes 50 pins and removes
184 cells of the old read and load logic. The revision halves of bits 0 and
1 that no longer drive stay in place without a net. The router ends E22 at
-0.27 ps on ``u_regs.counter[447]``, the chain that limited release 2.1, and
sign-off reads +3.40 ps on the extracted layout.

4. Sign-off
-----------

``make lp22-signoff SIGNOFF_FLAGS=--record`` (run ``e22``) on layout E22
in the working build printed SIGNOFF PASS ``cgp_lp`` in 50 minutes, with 30
groups passed and antenna, levels, faults and record not applicable. It
wrote the figures of ``cgp_lp`` in ``runs/signoff.csv``. The own checks
(``make lp22-own-checks``) and ``make equiv-lp22`` (run ``eq22``) passed on
the same layout.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 309 s
   PASS  slack        36 of 36 items passed, 751 s
   PASS  mutants: all 96.667 % (at least 85), 29 of 30 caught
   PASS  drc          drc_violations 0
   SIGNOFF PASS cgp_lp: 30 passed; not applicable: antenna, levels, faults, record

========================================== ============= =============
Figure                                     2.1 (cln9)    2.2 (e22)
========================================== ============= =============
Setup slack, SS (ps)                       +5.24         +3.40
Hold slack (ps)                            +11.77        +12.21
Power, workload at TT (mW)                 86.849        86.854
Standard-cell power (mW)                   9.532         9.537
Synthesized cells                          59,490        59,135
Placed standard cells                      77,531        77,625
Standard-cell area (um2)                   14,758.2      14,763.3
Port-register skew, ``clk`` SS (ps)        21.4          21.3
Static drop, worst rail                    1.68%         1.68%
Macro clock edges against chip enables     exact         exact
Scan chain 15, ``hclk`` flops              79            80
========================================== ============= =============

Run ``cln10`` checked the release from a clean clone of ``f545828`` with
an empty build. A whole ``make -j2 signoff SIGNOFF_FLAGS=--record`` was
started first and stopped after 42 minutes, while the sign-offs of 1.0 and
1.1 were still running, because at two runs at a time release 2.2 would
have come last. ``make -j2 lp22-signoff g125-signoff
SIGNOFF_FLAGS=--record`` then built the chain from 1.0 to 2.2 and printed
SIGNOFF PASS ``cgp_g125`` and SIGNOFF PASS ``cgp_lp`` in 92 minutes. The
figures it recorded equal the committed ones, and the final DEFs of
releases 1.0 to 2.2 and of the layout of 2.1 equal those of the working
build byte for byte (``lp22`` MD5 801372ea). The sign-offs of releases 1.0
to 1.3 were not run again in this clone.

The synthesized cell count is that of the netlist of 2.2's own synthesis,
which the ECO takes its new cones from. The layout keeps the cells of 2.1
but for the change. The one surviving mutant is that of releases 2.0 and
2.1 (``u_context.key[4]``).

5. Not checked or weak
----------------------

* The block takes the write data at the first hclk edge of the data phase.
  If ``hresetn`` falls in that cycle and the master drops ``hwdata`` at
  once, rather than from the next edge as the sweep assumes, a waiting write
  can still be performed with other data. A trial bench with such a master
  failed five steps at each core period on the mended RTL. The block sees
  ``hresetn`` only through its synchronizer, so the interface specification
  asked the master to hold ``hwdata`` to that edge. Release 2.3 mends the
  case instead (R18).
* The sweeps step by whole clock cycles, so the phase between the clocks
  is only varied by their ratio.
* The cone search alone would have left the request fields unchanged. The
  equivalence of the routed netlist with the RTL is what shows the patch
  complete, and an ECO without ``--changed`` was not run to see it fail.
* Releases 1.0 to 2.1 keep both defects. 2.1 is built at HEAD only as the
  base of the ECO.
