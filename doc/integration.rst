===========================
Roseg-CGP integration notes
===========================

1 Block
=======

Roseg-CGP is the call-graph instruction prefetcher placed once in each core.
It sits as a 5:1 strip between the instruction cache (north) and the branch
unit (south), takes calls, returns and flushes from the branch unit and demand
misses from the instruction cache, and sends demand and prefetch requests to
the L2. It is one flat level named ``cgp`` with 36 SRAM macros. Its ports and
registers are given in the interface specification.

The die is 543.888 x 110.160 um, with a core of 539.568 x 105.840 um inside a
margin of 2.16 um. The outline is fixed in ``flow/settings.tcl`` and is the
same in every release.

1.1 Release for both bins
-------------------------

A chip takes release 2.3 in both bins of its core, 1.15 GHz and 1.25 GHz.
One layout, E23, and one set of views in ``views/2.3/`` serve both, and ID
reads 0x4347_5023 in both. The own spare check of E23 reads revision 0x23
from the connected revision cells (``build/lp23/checks/spares.txt``). The
bins differ only in the core clock and in the constraints and port budgets
that the chip applies (sections 3 and 5).

Releases 1.0 to 2.2 keep defects of the register block's clock crossing that
release 2.3 mends, three in releases 1.0 to 2.1 and one in release 2.2
(``doc/releases.rst``, sections 2.4 to 8.4 and 9.1).

Release 2.3 is release 2.2 with one more mend of the crossing. A write whose
first data-phase edge samples ``hresetn`` low is never performed. A write's
``req`` rises two ``hclk`` edges later than in release 2.2, so an isolated
write ends two ``hclk`` cycles later, and reads keep their timing (sections
3.2, 3.5 and 4 of the interface specification, and section 9 below).

Release 2.3 is a functional ECO on the routed database of release 2.2, which
is itself an ECO on layout L21 of release 2.1. The ECO adds 97 logic cells
and three ``hclk`` registers (``u_regs.data_late``, ``u_regs.data_check`` and
``u_regs.data_good``), removes 96 cells, changes 12 pins and moves revision
bit 0 back to its tie-high cell. The new registers are placed beside a
cluster of ``hclk`` spare flops and stitched into scan chain 15. The timing
repair after the change resized 1,349 cells and added 296 buffers
(``build/lp23/flow/eco.log``). Layout E23 keeps the placement, clock tree,
spares, scan chains and slot of release 2.1 but for the change and that
repair.

Each bin has its own sign-off configuration on the same layout. The table
gives release 2.3 in each bin, with the slacks of its sign-off run.

=================== =================================== ===================================
Item                1.15 GHz bin                        1.25 GHz bin
=================== =================================== ===================================
Release             2.3                                 2.3
Core clock period   869.565 ps                          800 ps
Layout              E23, ECO on E22                     E23, ECO on E22
Configuration       ``signoff/cgp_lp115.toml``          ``signoff/cgp_lp.toml``
Limits              ``signoff/cgp.limits.toml``         ``signoff/cgp_lp.limits.toml``
Constraints         ``constraints/cgp_func.sdc``        ``constraints/cgp_g125_func.sdc``
Sign-off run        ``e23s``                            ``e23``
Verdict             PASS                                PASS
Setup slack, SS     +47.08 ps                           +2.97 ps
Hold slack, FF      +12.21 ps                           +12.21 ps
Hand-off views      ``views/2.3/``                      ``views/2.3/``
=================== =================================== ===================================

Runs ``e23s`` (``make lp115-signoff``) and ``e23`` (``make lp23-signoff``),
both with ``--record``, signed layout E23 off in the working build. Each
printed SIGNOFF PASS, for ``cgp_lp115`` and ``cgp_lp``, with 30 groups
passed and antenna, levels, faults and record not applicable. Their reports
are in ``build/signoff/cgp_lp115/`` and ``build/signoff/cgp_lp23/``. The
hold slack is the same in both runs, because hold does not depend on the
core period. The own checks of layout E23 (``make lp23-own-checks``) and the
gate check at the clock of the 1.15 GHz bin (``make check-gates-lp115``)
passed, and equivalence run ``eq23`` proved the routed netlist of E23
equivalent to the RTL of release 2.3. The clean run ``cln11`` built the
release again from committed files, gave the same final DEF and printed
SIGNOFF PASS for both configurations with the same figures
(``runs/r18_write_check.rst``, section 4).

1.2 One slot for both bins
--------------------------

Release 2.3 drops into the slot of release 2.0 and into that of release 1.3.
The table lists what was compared between the final DEFs of releases 2.0 and
2.3 (``build/g125/flow/6_final.def`` and ``build/lp23/flow/6_final.def``)
and their committed LEF views, and between the final DEFs of releases 1.3
and 2.3 (``build/eco13/flow/6_final.def`` and the DEF of E23).

====================================== ======= ====================================== =============
Compared                               Against How                                    Result
====================================== ======= ====================================== =============
Ports, pins, pin order, outline        2.0     sign-off ``frozen`` in run ``e23``     0 changes
Ports, pins, pin order, outline        1.3     sign-off ``frozen`` in run ``e23s``    0 changes
DIEAREA                                2.0     ``scripts/check_slot.py``              no difference
PINS, 335 pins in order                2.0     ``scripts/check_slot.py``              no difference
SPECIALNETS, 94,662 wire segments      2.0     ``scripts/check_slot.py``              no difference
``cgp.lef``, 2,776 lines               2.0     ``scripts/check_slot.py``, sorted sets no difference
====================================== ======= ====================================== =============

The script runs as ``make check-slot-lp23``, one of the own checks of layout
E23 (``make lp23-own-checks``), and printed PASS
(``build/lp23/checks/slot.txt``). It compares the order, net, direction, use,
layers, shapes and position of each pin, the net, layer, width and shape of
each special wire segment, which together hold every rail, strap and via of
VDD and VSS, and the LEF lines. It fails on a moved or reordered pin, a moved
or resized strap, a changed outline or a changed LEF line
(``tests/test_checks.py``). The placement status of the pins is reported
without a verdict and is the same in releases 2.0 and 2.3.
``views/2.3/cgp.lef`` is byte for byte the LEF of releases 2.0 and 2.2.

The ``[frozen]`` table of ``signoff/cgp_lp115.toml`` holds the ports, pins,
pin order and outline of E23 against the final DEF of release 1.3. Release
2.0 was compared with release 1.3 by the script as well (``make
check-slot-g125``, PASS on layouts L13 and G2, and ``frozen`` with 0 changes
in runs ``g2`` and ``cln8``). The only difference found there is the
placement status of the 333 signal pins, PLACED in release 1.3 and FIXED from
release 2.0 on, because the grade places each pin where the 1.3 DEF has it
(``scripts/pin_copy.py``). The LEF does not carry the status,
so the chip, which connects at the M9 straps and the M8 straps that the LEF
also gives as pins, sees the same block. ``views/2.0/cgp.lef`` is byte for
byte the LEF of releases 1.0 to 1.2, and those of releases 1.3 and 2.3
differ only in line order.

1.3 Superseded releases
-----------------------

Releases 1.0 to 2.2 are superseded by release 2.3. Their views stay for a
chip that still integrates one of them. The sign-offs of releases 1.0 to 1.2
and 2.0 passed in run ``cln8``, that of release 2.1 in ``cln9`` and that of
release 2.2 in ``e22`` and ``cln10``.

Release 1.3 is not signed off. Its sign-off stays OPEN on ``cells_added``
and ``cells_removed``, which the sign-off command reads as 1 each for the
revision pair of bit 0, because it counts a cell without nets as absent.
Both are tool rows in ``signoff/pending``, and ``make eco13-cells`` finds no
cell added, removed, resized or moved.

======= ============================================ =========== ==============
Release Change                                       ID          Views
======= ============================================ =========== ==============
1.0     layout R26 at 1.15 GHz                       0x4347_5001 ``views/``
1.1     functional ECO, ``thread_prefetch_enable``   0x4347_5001 ``views/1.1/``
1.2     spare cells and revision cells               0x4347_5012 ``views/1.2/``
1.3     metal only, STATUS bit 1                     0x4347_5013 ``views/1.3/``
2.0     layout G2 at 1.25 GHz                        0x4347_5013 ``views/2.0/``
2.1     layout L21 with gated clocks                 0x4347_5021 ``views/2.1/``
2.2     functional ECO, two crossing defects mended  0x4347_5022 ``views/2.2/``
======= ============================================ =========== ==============

2 Pin map
=========

The pins lie on the edges that face their neighbours. North and south pins are
on M5 and west and east pins on M4, at least two tracks apart. Positions are
measured along the edge from the die's south-west corner, as x on the north
and south edges and as y on the west and east edges.

The tables below are generated by ``scripts/pin_map.py`` from the final DEF of
release 2.3 (``python3 scripts/pin_map.py --def
build/lp23/flow/6_final.def``). The final DEF of release 1.3
(``build/eco13/flow/6_final.def``) gives the same tables line for line, as
do those of releases 2.0 and 2.2.

.. Generated by scripts/pin_map.py from 6_final.def
.. Signal pins: North 47 on M5, South 108 on M5, West 57 on M4, East 121 on M4

===== ==================== ===== ==== ========= =======
Edge  Port                 Layer Pins From (um) To (um)
===== ==================== ===== ==== ========= =======
North ``miss_addr[47:6]``  M5    42   30.348    34.764
North ``miss_ready``       M5    1    30.924    30.924
North ``miss_thread[2:0]`` M5    3    31.596    33.612
North ``miss_valid``       M5    1    31.692    31.692
South ``rst_n``            M5    1    267.948   267.948
South ``clk``              M5    1    268.044   268.044
South ``ev_thread[2:0]``   M5    3    393.900   394.092
South ``ev_ready``         M5    1    394.188   394.188
South ``ev_valid``         M5    1    394.284   394.284
South ``ev_kind[1:0]``     M5    2    394.380   394.476
South ``ev_pc[47:0]``      M5    48   394.572   484.620
South ``ev_ckpt_save``     M5    1    394.668   394.668
South ``ev_target[47:0]``  M5    48   394.764   539.820
South ``ev_ckpt_id[1:0]``  M5    2    395.340   395.436
West  ``l2_thread[2:0]``   M4    3    53.580    55.020
West  ``l2_addr[47:6]``    M4    42   53.676    61.356
West  ``l2_prefetch``      M4    1    54.924    54.924
West  ``l2_valid``         M4    1    59.532    59.532
West  ``l2_ready``         M4    1    59.724    59.724
West  ``l2_tag[3:0]``      M4    4    60.204    61.164
West  ``l2_done_valid``    M4    1    61.452    61.452
West  ``l2_done_tag[3:0]`` M4    4    62.316    62.604
East  ``htrans[1:0]``      M4    2    4.044     11.148
East  ``hwdata[31:0]``     M4    32   4.140     15.660
East  ``hrdata[31:0]``     M4    32   10.092    14.124
East  ``hclk``             M4    1    10.380    10.380
East  ``hsel``             M4    1    11.340    11.340
East  ``hresp``            M4    1    12.396    12.396
East  ``hreadyout``        M4    1    12.492    12.492
East  ``hready``           M4    1    12.588    12.588
East  ``haddr[11:0]``      M4    12   12.780    15.468
East  ``hsize[2:0]``       M4    3    12.876    14.508
East  ``hresetn``          M4    1    13.260    13.260
East  ``hwrite``           M4    1    14.604    14.604
East  ``scan_en``          M4    1    31.404    31.404
East  ``scan_out[15:0]``   M4    16   64.812    68.076
East  ``scan_in[15:0]``    M4    16   104.652   106.092
===== ==================== ===== ==== ========= =======

=== ===== ====== ========== ============ =========== ==========
Net Layer Straps Width (um) First x (um) Last x (um) Pitch (um)
=== ===== ====== ========== ============ =========== ==========
VDD M9    21     1.600      11.240       529.640     25.92
VSS M9    21     1.600      8.640        527.040     25.92
=== ===== ====== ========== ============ =========== ==========

The 29 inputs that release 1.0 did not read (``htrans[0]`` and 28 bits of
``hwdata``) were placed together at 4.0 to 6.8 um on the east edge, which
explains the wide spans of ``htrans`` and ``hwdata``. The pins have kept
these places, and ``hwdata[15:8]`` among them now write CTRL bits 15:8.

3 Clocks
========

The block takes two asynchronous clocks. The functional constraints are
``constraints/cgp_func.sdc`` in the 1.15 GHz bin (run ``e23s``) and
``constraints/cgp_g125_func.sdc``, generated from it by
``scripts/grade_sdc.py``, in the 1.25 GHz bin (run ``e23``). Both bins share
``constraints/cgp_shift.sdc``.

=========== ======== ============= ============= ========= ============ ============
Clock       Function ``func``      ``func``      ``shift`` Setup        Hold
                     period,       period,       period    uncertainty  uncertainty
                     1.15 GHz bin  1.25 GHz bin
=========== ======== ============= ============= ========= ============ ============
``clk``     Core     869.565 ps    800 ps        10 ns     26 ps        8 ps
``hclk``    Fabric   2,000 ps      2,000 ps      10 ns     60 ps        8 ps
=========== ======== ============= ============= ========= ============ ============

Cells and nets are derated by 5% early and late. The SRAM macros are derated
by 10%, because they have a typical timing view only.

The table below gives the mean clock arrival at the block's port registers,
measured from the clock pin, and the largest spread of the port registers
around it at SS. Runs ``e23s`` and ``e23`` time the same layout and give the
same arrivals and spreads. Only the limit on the spread, 5% of the clock
period, differs between the bins. The port budgets of section 5 count from
this mean arrival, so the chip must balance its own registers on each
interface against the clock pin plus this delay. Release 2.3 keeps the clock
tree of release 2.1, which uses up to 40 ps of useful skew as release 2.0
does. The skew also moves the port registers, and they stay within 21.3 ps
of the mean.

=========== ======== ======== ======== ============= ============== ==============
Clock       SS       TT       FF       Port-register Limit,         Limit,
                                       skew, SS      1.15 GHz bin   1.25 GHz bin
=========== ======== ======== ======== ============= ============== ==============
``clk``     368 ps   273 ps   219 ps   21.3 ps       43.5 ps        40 ps
``hclk``    211 ps   158 ps   129 ps   2.2 ps        100 ps         100 ps
=========== ======== ======== ======== ============= ============== ==============

Only the register block crosses between the clocks, through two-flop
synchronizers. The paths between the clocks are bounded at one core period
without clock latency in ``func`` (869 ps in the 1.15 GHz bin and 800 ps in
the 1.25 GHz bin) and at 10 ns in ``shift``, and they have no hold check.

4 Resets
========

Each clock has one active-low reset, which may be asserted and released
asynchronously. Each passes a reset synchronizer in its own domain, and the
path from the pin to it is bounded at one core period in ``func`` and at 4 ns
in ``shift``.

=========== ========= ================================= ===============================
Pin         Clock     Minimum low time                  Notes
=========== ========= ================================= ===============================
``rst_n``   ``clk``   16 clk cycles (13.9 ns in the     Core reset, shared with the L2
                      1.15 GHz bin, 12.8 ns in the
                      1.25 GHz bin)
``hresetn`` ``hclk``  4 hclk cycles (8 ns)              Fabric reset
=========== ========= ================================= ===============================

The 16 cycles of section 8.3 of the design specification hold at 0.8 ns too,
since the core reset then needs 7.6 ns plus two synchronizer apertures and
gets 15 cycles, or 12.0 ns.

After ``rst_n`` rises, the first event or miss can be accepted at the fourth
edge after the first edge that samples it high. The table and the filter are
then cleared for 256 cycles, during which events are accepted but make no
lookup. Register accesses end with ERROR while the core reset is seen on the
fabric side, which lasts two or three hclk cycles beyond the core reset.

After ``hresetn`` rises, the fabric must not select the block in the first
three hclk edges, because an access sampled while the fabric reset is still
held inside the block ends with ERROR. While ``hresetn`` is low the fabric
must drive IDLE or keep ``hsel`` low.

At power-up, ``hresetn`` must fall, with ``hclk`` running, no later than
``rst_n``. Otherwise a ``req`` left high by power-up is performed as a
register access with a random address and data when the core leaves reset,
because only the fabric reset clears ``req`` and the request fields have no
reset.

5 Port budgets
==============

The budgets below are the delays outside the block, counted from the mean
clock arrival at the block's port registers, the same for inputs and outputs.
Every input is assumed to be driven by ``BUFx4_ASAP7_75t_L``, and the minimum
external delay is 0 on every port. The 1.25 GHz bin keeps each core-clock
port's share of the period, as releases 2.0 to 2.2 do, since the branch unit,
the instruction cache and the L2 interface move to the same grade. The time
left inside is the period less the external delay and the setup uncertainty
(design specification, section 12.3). The budgets are those of the limits and
constraints that runs ``e23s`` (``signoff/cgp.limits.toml``) and ``e23``
(``signoff/cgp_lp.limits.toml``) sign off.

==================== ===== ============= ========= ============= ========= =====
Interface            Clock External,     Left,     External,     Left,     Load
                           1.15 GHz bin  1.15 GHz  1.25 GHz bin  1.25 GHz
==================== ===== ============= ========= ============= ========= =====
Event (``ev_*``)     clk   390 ps        453.6 ps  358.8 ps      415.2 ps  4 fF
Miss (``miss_*``)    clk   350 ps        493.6 ps  322.0 ps      452.0 ps  4 fF
L2 (``l2_*``)        clk   435 ps        408.6 ps  400.2 ps      373.8 ps  10 fF
AHB-Lite (``h*``)    hclk  800 ps        1,140 ps  800 ps        1,140 ps  4 fF
Scan (``scan_*``)    both  40% of period \-        40% of period \-        4 fF
==================== ===== ============= ========= ============= ========= =====

In ``func`` the scan ports of chains 0 to 14 and ``scan_en`` take 40% of the
``clk`` period (348 ps in the 1.15 GHz bin and 320 ps in the 1.25 GHz bin),
and ``scan_in[15]`` and ``scan_out[15]`` 40% of the ``hclk`` period
(800 ps). In ``shift`` every port takes 4 ns.

Every output comes from a flip-flop, and no output depends on an input in the
same cycle. The port registers are kept on the balanced clock tree.

6 Scan
======

The block has full mux-D scan with 16 chains, from ``scan_in[i]`` to
``scan_out[i]``, under ``scan_en``, which also opens every clock gate. The
SRAM macros are not on the chains. The modes are ``func`` and ``shift``, and
the shift mode runs both clocks at 100 MHz. The flow orders the chains along
the clock tree, so their lengths and polarities belong to each layout. An
inverting chain delivers at ``scan_out`` the complement of the bit loaded at
``scan_in``.

The table gives the chains of layout E23 as traced and shifted on its routed
netlist by its own checks (``build/lp23/checks/scan.txt``), the same in both
bins. Release 2.3 keeps the chains of release 2.1, which were cut again in the
tree stage as in release 2.0, with the register of release 2.2 and the three
of release 2.3 stitched into chain 15. Their record is
``build/lp23/flow/reports/scan_chains.txt``, written by the ECO stage.

======== ======== ================ ==========
Chain    Clock    Flops            Polarity
======== ======== ================ ==========
0 to 14  ``clk``  1,595 in each    inverting
15       ``hclk`` 83               inverting
======== ======== ================ ==========

All 24,008 flip-flops of layout E23 are on the chains, synchronizers and spare
flops included. One load takes 1,595 shift cycles (15.95 us at 100 MHz). The
chip's test patterns must be generated from the routed netlist of release 2.3
(``build/lp23/flow/cgp_final.v``), because chain 15 holds three more
flip-flops than in release 2.2 and the chains of releases 1.0 to 1.3 differ.

7 Power
=======

7.1 Grid and supply pins
------------------------

The block routes signals on M1 to M7 and uses M8 and M9 for its power mesh
only. Its supply pins are the M9 straps of each rail, listed in section 2.
The abstract LEF of section 8 gives the M8 straps as pins too. The grid is
set in ``flow/settings.tcl`` as follows, with every strap a VDD and VSS pair
at the given pitch, and is the same in every release.

======== ============ ========== ============ ========== =========== =========================
Layer    Direction    Width um   Spacing um   Pitch um   Offset um   Use
======== ============ ========== ============ ========== =========== =========================
M1, M2   along rows   0.018      \-           0.27       \-          rails
M5       vertical     0.120      0.072        10.80      2.70        core straps
M5       vertical     0.120      0.072        2.16       0.54        over each macro column
M6       horizontal   0.288      0.096        10.80      2.70        core straps
M7       vertical     0.544      0.160        10.80      5.40        core straps
M8       horizontal   1.600      1.000        12.96      6.48        mesh
M9       vertical     1.600      1.000        25.92      6.48        mesh and supply pins
======== ============ ========== ============ ========== =========== =========================

The macros' M4 supply rails are picked up by the M5 straps over their columns,
which reach the core grid on M6.

7.2 Assumed bump array
----------------------

The static drop is analysed with the M9 straps fed at an assumed bump array.
Each rail has a 16 um bump on every other one of its own M9 straps, in two
rows, and the VDD and VSS columns are interleaved.

============ ========= =========================================== ==========
Rail         Bumps     Columns at x (um)                           Pitch (um)
============ ========= =========================================== ==========
VDD          22        11.24 + 51.84 k, k = 0 to 10 (to 529.64)    51.84
VSS          20        34.56 + 51.84 k, k = 0 to 9 (to 501.12)     51.84
============ ========= =========================================== ==========

Both rows are centred at y = 28.08 and 82.08 um, 54.0 um apart, and each bump
feeds its strap along the 16 um that it covers. ``signoff/cgp.common.toml``
lists these points under ``[power]`` for every release. The chip's bump plan
must confirm these positions and this pitch, or the drop must be analysed
again at the chip's own bumps.

7.3 Power and drop
------------------

The figures below come from sign-off runs ``e23s`` (1.15 GHz bin) and ``e23``
(1.25 GHz bin), with the workload activity of the routed netlist of E23 at
the typical corner (0.7 V) and at each bin's core clock. Each macro counts
the power that its typical Liberty view gives for the workload plus the fixed
power per macro of the limits (``power.macro_mw``), which the 1.25 GHz bin
scales by 1.25 / 1.15 and rounds up, as releases 2.0 to 2.2 do
(``signoff/cgp.limits.toml`` in ``e23s``, ``signoff/cgp_lp.limits.toml`` in
``e23``). The static drop is computed from the same powers. All these figures
are estimates (section 11).

================================= ===================== =====================
Item                              1.15 GHz bin          1.25 GHz bin
================================= ===================== =====================
Fixed power, 256x64 and 256x34    1.4 and 0.9 mW        1.522 and 0.979 mW
Macros                            72.1 mW               77.3 mW
Cells, clock tree                 4.25 mW               4.60 mW
Cells, registers                  3.24 mW               3.50 mW
Cells, logic                      1.42 mW               1.48 mW
Cells, total                      8.92 mW               9.58 mW
Total                             80.99 mW              86.90 mW
Power density over the core       1.4 W/mm2             1.5 W/mm2
Static drop, VDD                  1.16% (8.1 mV)        1.23% (8.6 mV)
Static drop, VSS                  1.55% (10.9 mV)       1.68% (11.8 mV)
================================= ===================== =====================

The cell total of ``e23s`` is the sum of its clock-tree, register and logic
figures, which ``e23`` also records as its standard-cell power.

The macro figures are those of the typical-only view, which charges the full
clock-pin energy at every clock edge, whether the macro is accessed in that
cycle or not. The saving of the gated clocks, from 197.9 mW in release 2.0
(run ``g2``) to 86.90 mW at the same core clock (run ``e23``), is therefore
the view's figure. A real macro draws less at an edge without an access, so
the saving on silicon is smaller.

The block's static drop must stay within 3% of each rail, measured from its
M9 supply points. The drop of the chip's grid above those points adds to it
and must be budgeted by the chip.

7.4 Gated macro clocks
----------------------

In release 2.3, as in 2.1 and 2.2, each macro is clocked only in the cycles
that access it. Each table bank-way pair, the high and the low macro of one
way of a bank, takes its clock from a clock gate enabled by the pair's chip
enable. Each filter macro takes its clock from a gate enabled by a superset
of its accesses, built from registers, because the filter's own chip enable
is decided too late in the cycle. A clock buffer after each gate drives the
macro clock pins. The 20 gates and their buffers are inside the block and
need nothing from the chip. ``scan_en`` opens every gate, as it opens the
105 gates of the register clocks, so shift clocks the macros in every cycle.
Each gate and its buffer take the place of the leaf buffer that clocked the
macro in release 2.0, so the clock arrives at the macros about where it did.
The table gives the range over the 36 macros, measured from the clock pin by
the macro clock reports of layouts G2 and E23
(``build/g125/checks/macro_clock.txt``, ``build/lp23/checks/macro_clock.txt``,
``make macro-clock-lp23``). The block's port timing is given by the views of
section 8.

======= ======================= =======================
Release Late arrival, SS        Early arrival, FF
======= ======================= =======================
2.0     391.8 to 431.9 ps       207.2 to 241.3 ps
2.3     378.1 to 440.4 ps       198.0 to 231.1 ps
======= ======================= =======================

The power depends on how often the macros are accessed, and the figures of
section 7.3 rest on the sign-off workload. The table gives the share of core
cycles in which the macros are clocked in that workload, on average over each
group, from the gate checks of layout E23 at each core clock
(``build/lp23/checks/gates_115.txt`` and ``build/lp23/checks/gates.txt``).
A core that accesses the table at a higher rate raises the power towards the
ungated figure of release 2.0.

============================== ====================== ======================
Item                           1.15 GHz bin           1.25 GHz bin
============================== ====================== ======================
Core cycles of the workload    2,511                  2,591
Table edges, 32 macros         11,320 (14.1%)         11,320 (13.7%)
Filter edges, 4 macros         4,100 (40.8%)          4,100 (39.6%)
============================== ====================== ======================

The gate checks ``make check-gates-lp115`` (0.869565 ns) and ``make
check-gates-lp23`` (0.8 ns) run the workload on the routed netlist and count
the clock edges of each macro against the cycles in which its chip enable is
asserted. They fail on an access without an edge and on an edge without an
access, and they found neither on any of the 36 macros of layout E23.

8 Hand-off views
================

A chip takes the views of release 2.3 in both bins. ``make lp23-views``
builds them from the final database of E23 (``build/lp23/flow/6_eco.odb``),
and ``make lp23-views-commit`` copies the LEF and Liberty files into
``views/2.3/``. The ``rebuilt`` group of sign-off compares the committed
files with the built ones and passed in ``e23s`` and ``e23``. The GDS,
netlist, SPEF and SDC are built only. The GDS, LEF, Liberty, netlist and
constraints of a chip must all come from release 2.3.

=========== ===================================================================
View        Contents
=========== ===================================================================
GDS         Layout of the block with the macro and cell layouts merged in
LEF         Abstract with the outline, pins and their layers, and obstructions
Liberty     Timing model of the block's ports at SS (0.63 V, 100 C) and FF
            (0.77 V, 0 C)
Netlist     Verilog netlist of the routed block, with the scan chains stitched
SPEF        Parasitics extracted from the routed layout
SDC         Constraints of the ``func`` and ``shift`` modes
=========== ===================================================================

Each Liberty file is written with its corner loaded alone, from the
functional constraints of the 1.25 GHz bin without ``set_driving_cell``, so
the clock port's driver is not counted into the arcs. Written again with the
constraints of the 1.15 GHz bin (run ``v115``), the LEF is the same and the
SS file differs from that of ``views/2.3/`` only in the ``minimum_period`` of
``clk``, 799.20465 against 799.20471 ps, so the same files serve both bins.
The FF file was not written again. The SDC view holds
the constraints of the 1.25 GHz bin under the name ``cgp_func.sdc``. A chip
in the 1.15 GHz bin times the block with ``constraints/cgp_func.sdc``, as run
``e23s`` does.

The arcs carry no on-chip-variation derate, and the chip's timing applies
its own. No chip-level router or timer has read the views yet. ``make
check-views`` reads both Liberty files back and holds the ``ev_*``,
``miss_*`` and ``l2_*`` arcs to the budgets of each bin (section 5). The
least margin at SS is 22.6 ps in the 1.25 GHz bin and 61.0 ps in the
1.15 GHz bin, both on the input setup of ``ev_valid`` (own checks of layout
E23, ``build/lp23/checks/views.txt``, and ``make check-views-lp115``,
``build/lp23/checks_115/views.txt``).

9 Neighbours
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
refused access with no effect. A write holds ``hreadyout`` low two hclk cycles
longer than in the releases before 2.3, which a fabric that times out register
accesses must allow for.

10 Stopping the core clock
==========================

Before the chip stops ``clk`` of an idle core, firmware makes sure that no
completion can still arrive from the L2, since a completion that arrives
while the clock is stopped is lost and its tag stays taken. In releases
1.3 and 2.0 to 2.3 STATUS bit 1 (``requests_outstanding``, section 3.5 of the
interface specification) gives that. The sequence is:

1. Stop the traffic. The core stops fetching, so that the branch unit sends
   no event and the instruction cache presents no demand miss. Firmware then
   writes CTRL with ``prefetch_enable`` clear. The write's OKAY response means
   that it has been performed.
2. Let the prefetch path empty. With no events, the burst generator, the
   hit queue (four entries of up to six lines, the head entry issuing up to
   four lines a cycle) and the filter stage pass their lines on, and lines
   that find the prefetch queue full are dropped. By the pipeline of the
   design specification (sections 4 and 5) that takes at most eight cycles
   for the four entries and a few edges through the burst generator and the
   filter stage. Firmware waits at least 64 core cycles after the write
   (56 ns at 1.15 GHz and 51.2 ns at 1.25 GHz, so 28 cycles of a 500 MHz
   ``hclk`` cover both). This bound is derived from the specification and is
   not measured by a bench. Lines then left in the prefetch queue, and a miss
   left in the skid buffer, are loaded as soon as a slot and the output
   buffer are free, so they keep the bit at 1 until they have completed.
3. Poll STATUS until bit 1 reads 0. A read of 0 at edge P means that every
   slot was free after edge P - 2. A request loaded at edge P - 1 or P is not
   seen by that read, and only steps 1 and 2 rule it out: with nothing left
   to load, no slot is taken again and no completion can arrive.
4. Stop the clock.

The bit does not cover requests that have not been loaded: demand misses
that the instruction cache still holds, and prefetch lines that are still on
their way through the hit queue, the filter stage and the prefetch queue. A
sequence that polls the bit without step 1 and 2 can read 0 between two
requests. A core reset clears the slots and the bit.

The fabric must not access the block while ``clk`` is stopped, because the
access holds ``hreadyout`` low until ``clk`` runs again.

11 Estimates
============

The SRAM macros have typical-only timing and power views, with a read of
218 ps from the clock and a setup and a hold time of 50 ps. The constraints
derate the macros' delays by 10% but not these times. The timing of every
path through a macro, the power and the drop of section 7.3 rest on these
views and are estimates. The worst setup path through a macro runs from the
read of filter macro ``u_filter.u_macro3`` to the arbiter
(``u_arbiter.gen_queue[15].value[20]``) in both bins, with +86.26 ps in
``e23s`` and +16.70 ps in ``e23``. The block's worst setup paths touch no
macro. They run from ``ev_valid`` to the event register in ``e23s``
(+47.08 ps) and from a stack register to a collector delta register in
``e23`` (+2.97 ps).

The hold margins into the macros are the weakest estimates. The least is
+14.83 ps at FF, from the filter's insert buffer
(``u_filter.gen_buffer[3].value[28]``) to ``wd_in[18]`` of filter macro 1,
and the table keeps +14.90 ps from ``u_table.gen_queue[0].value[96]`` to
``wd_in[32]`` of the high macro of bank 1, way 1. Runs ``e23s`` and ``e23``
give the same figures. A macro hold time 10% larger would leave about
9.8 ps. The figure can only be confirmed with a fast-corner macro view,
which the kit does not have. The block's worst hold path, +12.21 ps at FF,
runs between two spare flops of one cluster (``spare_093_flop_1`` to the
scan input of ``spare_093_flop_2``) and touches no macro.
