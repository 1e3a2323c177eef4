R10 Sign-off from a clean checkout and release 1.0
==================================================

Layout R26 was built and signed off from a clean checkout of commit
``e1540fc``, with an empty ``build/``, beside the locked limits. ``make
signoff`` ran synthesis, every layout stage, the own checks, the views and
the whole sign-off (run ``clean``). The release run then ran on the same
build with ``signoff run signoff/cgp.toml --release`` (run ``release``).

1. Verdicts
-----------

.. code-block:: text

   clean    PASS  lock         2 of 2 items passed
            PASS  rebuilt      3 of 3 items passed
            PASS  slack        36 of 36 items passed
            PASS  electrical   13 of 13 items passed
            PASS  record       18 of 18 items passed
            SIGNOFF PASS cgp: 30 passed; not applicable: frozen, antenna, levels, faults

   release  SIGNOFF PASS cgp: 30 passed; not applicable: frozen, antenna, levels, faults
            (report.json: verdict PASS, release true, nothing left out)

Both runs give the figures of the recorded run ``full6``: setup slack
+10.04 ps, hold slack +4.94 ps, 14,754 um2 of cells, 182.35 mW, 1.0592 m of
wire. ``record`` compares 18 figures with ``runs/signoff.csv`` and passes, so
the flow rebuilt the same layout from committed files. Nothing was left open,
and ``signoff/pending`` lists no item.

2. Own checks of the clean build
--------------------------------

The own checks ran in the same ``make signoff``. The withdrawn-shape report
(``make check-withdrawn``) reads:

.. code-block:: text

   Instances of fakeram_256x128

   netlist  build/flow/cgp_final.v: 0
   gds      build/flow/6_final.gds: 0

   PASS

``tests/test_checks.py`` shows the same script failing on a netlist and on a
GDS with the withdrawn shape planted, and on a missing input. The latency of
the routed netlist (``make check-latency``) reads:

.. code-block:: text

   item                       value   limit
   ----------------------------------------
   bench verdict               pass    pass
   measured latency               6       9
   model latency                  6       6

The scan shift of all 16 chains, the four-state reset, the layout figures
(SLVT 17.2%, 79,413 cells) and the views' port budgets pass as well.

3. Release
----------

Release 1.0 is tagged ``v1.0`` at the commit whose README reports these
runs. The tag adds only documents to ``e1540fc``; no input of the build
changed between them.

Not covered: the block's views have not been read by a chip-level router or
timer, and every figure that involves the SRAM macros rests on their
typical-only views.
