R07 Slew split in the ECO and the sign-off of R24
=================================================

The one slew miss of R06 was a net whose far end sign-off's extraction reads
at 341 ps where the layout session reads 116 ps, so no repair of the session
could see it. The ECO stage now takes a list of such load pins from the
settings (``slew_split_pins``) and places a ``BUFx4f`` halfway between each
pin and its driver, before legalization and the full reroute that the stage
already does (run R24).

1. Figures
----------

The table compares the ECO stage's own figures and the sign-off's, in ps.

===================================  ========  ========
Figure                               R21       R24
===================================  ========  ========
ECO setup, SS (session)              +14.6     +13.3
ECO hold (session)                   +10.2     +8.0
Router markers after the ECO         0         0
Sign-off slew over the limit         1 pin     none
===================================  ========  ========

2. Sign-off
-----------

The whole sign-off ``full4`` ran on R24 with the two pending rows of the slew
miss still in the list, because they were removed only once its
``electrical`` check had shown nothing under them:

.. code-block:: text

   FAIL  electrical  fail pending/slew/func/SS: nothing fails under the pending row
                     cgp:electrical:slew/func/SS: remove the row

``signoff run --only electrical`` on the same layout with the rows removed is
run ``elec4``, and it passes 13 of 13 items. Every other check of ``full4``
passed: 27 in all, with setup slack +18.71 ps, hold slack +5.06 ps, 2.57% of
drop, 182.7 mW, 82,084 placed cells, and ``drc``, ``lvs``, ``routing``,
``gatesim``, ``equiv``, ``rtl`` and ``mutants`` as before. ``full4`` was run
with ``--record``. The own checks on R24 pass: scan shift through all 16
chains, the four-state reset check, the netlist latency of 6 cycles, the
layout figures (SLVT 23.3%) and the withdrawn-shape count of 0.

No whole run has yet printed SIGNOFF PASS. The next ``make signoff``, with
the rows removed, is expected to and must be run to sign the block off.
