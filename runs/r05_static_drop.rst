R05 Static drop under the table
===============================

The first whole sign-off (R04, ``full2``) failed its static drop limit of 3%
per rail:

.. code-block:: text

   FAIL  ir  drop/VDD: 3.3009 % (at most 3), 23.1 mV at clkbuf_10_50_0_clk (300.051, 107.19)
             drop/VSS: 3.5904 % (at most 3), 25.1 mV at clkbuf_macro_19 (341.928, 107.46)

1. Cause
--------

The workload drew 182.6 mW, 164.5 mW of it in the 36 macros, which sit in the
table zone. A map of the drop in 40 x 15 um bins from the sign-off's
``VDD.voltage.csv`` showed 13 to 23 mV over the whole table zone and 2 to 7 mV
east of it, with no single hot spot. The macros' current enters at their M4
pins and climbs through the M5 macro straps and M6 to M7 straps that stood
21.6 um apart, so that some 16.72 um macro columns had no M7 strap over them,
and to M8 straps 25.92 um apart.

2. Fix
------

M7 straps now stand 10.8 um apart, the M6 pitch, and M8 straps 12.96 um
apart, half the M9 pitch (run R21). Setup in the layout session moved from
+7.4 to +14.6 ps, and the router ended with no marker.

The first two runs fed each rail over its 21 M9 pin shapes, which is the
sign-off's default and shows little. The feed points are now the core's bump
array, given in ``signoff/cgp.toml``: each rail has a bump on every other M9
strap of its own, about 52 um apart, in two rows 54 um apart. One point a bump
crowds the whole bump current into the thin M9 and read 7.1% (VDD) and 5.7%
(VSS), 6 um from a VDD bump. A bump covers 16 um of its strap, so each is now
given as nine points 2 um apart along that length.

3. Figures
----------

The table gives the worse rail's drop from ``signoff run --only power,ir`` on
the same layout, except the first row.

=============================  ==========================  ======  ======
Grid                           Feed points                 Drop    mV
=============================  ==========================  ======  ======
M7 21.6 um, M8 25.92 um (R20)  21 M9 pin shapes            3.59%   25.1
M7 10.8 um, M8 12.96 um (R21)  21 M9 pin shapes            1.75%   12.3
M7 10.8 um, M8 12.96 um (R21)  one point a bump            7.11%   49.8
M7 10.8 um, M8 12.96 um (R21)  nine points a bump          2.54%   17.8
=============================  ==========================  ======  ======

Note that the macros' power is the Liberty view's and the specification's
figure per macro, so every drop here is an estimate. The bump array is an
assumption of this block and must be confirmed by the chip's bump plan.
