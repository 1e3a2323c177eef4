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

Release 1.0 is commit ``bab846e``, whose README reports these runs. It adds
only documents to ``e1540fc``, so no input of the build changed between them.
The repository carries no tag for it, so releases are named by commit.

Not covered: the block's views have not been read by a chip-level router or
timer, and every figure that involves the SRAM macros rests on their
typical-only views.

4. Targets and results of release 1.0
--------------------------------------

The figures below come from the sign-off run ``clean`` (layout R26, commit
``e1540fc``) and, where marked, from the own checks on the same layout. They
were the README's table of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 24 34 8

   * - Target
     - Limit
     - Measured
     - Status
   * - Core clock setup, SS, ``func``
     - 0.869565 ns, 26 ps uncertainty, 5% OCV
     - +10.04 ps worst slack
     - met
   * - Hold, FF, TT and SS, both modes
     - 8 ps uncertainty
     - +4.94 ps worst slack (FF)
     - met
   * - Fabric clock
     - 2 ns, 60 ps uncertainty
     - within the slack check
     - met
   * - Scan shift
     - 10 ns
     - +3.83 ns setup at SS
     - met
   * - Port budgets, port-register skew
     - at the mean clock arrival
     - ``sdc`` and ``clocks`` pass, port skew 14 ps
     - met
   * - Clock slew at registers
     - 60 ps at typical
     - 39.3 ps
     - met
   * - Slew, capacitance, fanout
     - Liberty and SDC limits
     - none over, worst slew 261 ps of 320
     - met
   * - Event-to-request latency, no contention
     - at most 9 cycles
     - 6 on the RTL and on the routed netlist (``make check-latency``)
     - met
   * - L2 requests per cycle, saturated window
     - 1.0
     - 1.000
     - met
   * - Placed cells
     - about 80,000
     - 79,413 (63,734 synthesized)
     - met
   * - Macros
     - 32 x 256x64, 4 x 256x34
     - 36 placed, 23,971.9 um2
     - met
   * - Withdrawn 256x128 shape
     - 0 in netlist and GDS
     - 0 and 0 (``make check-withdrawn``)
     - met
   * - Outline
     - 543.888 x 110.160 um die, fixed at RTL freeze
     - 59,915 um2, 68.3% placed
     - met
   * - Static IR drop at the assumed bump array
     - at most 3% per rail
     - 2.28% (16.0 mV), an estimate on typical-only macro views
     - met
   * - SLVT share
     - at most 32% of cells
     - 17.2% (``make check-layout``)
     - met
   * - Signal layers
     - M1 to M7, M8 and M9 power only
     - none above M7
     - met
   * - Global routing
     - no overflow
     - 0 overflowed edges (``make flow-check``)
     - met
   * - DRC, router markers, LVS
     - no error beyond a stock block's
     - ``drc``, ``routing``, ``lvs`` pass, 0 router markers
     - met
   * - Scan
     - 16 chains, full scan
     - 14 x 1,587 and 1 x 1,588 on ``clk``, 1 x 55 on ``hclk``, all shift (``make check-scan``)
     - met
   * - Equivalence
     - final netlist equal to the RTL
     - proved by sign-off and by ``make equiv``
     - met
   * - Testbench, coverage, mutants
     - sign-off bars
     - 12 runs pass, 99.2% lines, 98.5% branches, 29 of 30 and 19 of 20 mutants caught
     - met
   * - Hand-off views
     - committed LEF and Liberty equal the built ones
     - ``rebuilt`` passes, port budgets held (``make check-views``)
     - met
   * - Power, workload at TT
     - none
     - 182.4 mW, 164.5 mW of it in the macros
     - -
