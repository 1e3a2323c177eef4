# Roseg-CGP

Roseg-CGP is the call-graph instruction prefetcher of an eight-thread server
core. It follows each thread's calls and returns, learns which instruction
lines miss after a function is entered from a given call site, and issues
those lines to the L2 on the next entry into that context. Demand misses share
its L2 request port and always come first. The block is one flat level, `cgp`,
in SystemVerilog, closed on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with about
80,000 placed cells and 36 SRAM macros. Its call-graph table is rebanked on
pairs of 256x64 macros, because the current memory release withdraws the
256x128 shape (`doc/rebanked_table.rst`).

![Floorplan of the cgp block on layout R26, with cells coloured by unit](doc/images/cgp_layout.png)
*Layout R26 (sign-off runs `full6` and `clean`), drawn by `flow/picture.py` through `make picture`.
Standard cells are coloured by unit, and a gate outside the named registers takes the
unit of the registers it connects to. Routing and the supply mesh are not drawn.*

## Release 1.0

The block is signed off. `make signoff` from a clean checkout of commit
`e1540fc`, with an empty `build/`, built the layout R26 from committed files
and printed `SIGNOFF PASS cgp: 30 passed; not applicable: frozen, antenna,
levels, faults` (run `clean`, record R10). Its figures equal those of the
recorded run `full6` on the same layout, and the own checks pass. Release
1.0 is tagged `v1.0`. The release run (`signoff run signoff/cgp.toml
--release` on the same build) printed the same verdict with nothing left
open, and `runs/r10_release.rst` records both runs. Nothing is pending.

## Targets and results

The figures below come from the sign-off run `clean` (layout R26, commit
`e1540fc`) and, where marked, from the project's own checks on the same
layout (`make own-checks`). `runs/` has the records.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock setup, SS, `func` | 0.869565 ns, 26 ps uncertainty, 5% OCV | +10.04 ps worst slack | met |
| Hold, FF, TT and SS, both modes | 8 ps uncertainty | +4.94 ps worst slack (FF) | met |
| Fabric clock | 2 ns, 60 ps uncertainty | within the slack check | met |
| Scan shift | 10 ns | +3.83 ns setup at SS | met |
| Port budgets, port-register skew | at the mean clock arrival | `sdc` and `clocks` pass, port skew 14 ps | met |
| Clock slew at registers | 60 ps at typical | 39.3 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over, worst slew 261 ps of 320 | met |
| Event-to-request latency, no contention | at most 9 cycles | 6 on the RTL and on the routed netlist (`make check-latency`) | met |
| L2 requests per cycle, saturated window | 1.0 | 1.000 | met |
| Placed cells | about 80,000 | 79,413 (63,734 synthesized) | met |
| Macros | 32 x 256x64, 4 x 256x34 | 36 placed, 23,971.9 um2 | met |
| Withdrawn 256x128 shape | 0 in netlist and GDS | 0 and 0 (`make check-withdrawn`) | met |
| Outline | 543.888 x 110.160 um die, fixed at RTL freeze | 59,915 um2, 68.3% placed | met |
| Static IR drop at the assumed bump array | at most 3% per rail | 2.28% (16.0 mV), an estimate on typical-only macro views | met |
| SLVT share | at most 32% of cells | 17.2% (`make check-layout`) | met |
| Signal layers | M1 to M7, M8 and M9 power only | none above M7 | met |
| Global routing | no overflow | 0 overflowed edges (`make flow-check`) | met |
| DRC, router markers, LVS | no error beyond a stock block's | `drc`, `routing`, `lvs` pass, 0 router markers | met |
| Scan | 16 chains, full scan | 14 x 1,587 and 1 x 1,588 on `clk`, 1 x 55 on `hclk`, all shift (`make check-scan`) | met |
| Equivalence | final netlist equal to the RTL | proved by sign-off and by `make equiv` | met |
| Testbench, coverage, mutants | sign-off bars | 12 runs pass, 99.2% lines, 98.5% branches, 29 of 30 and 19 of 20 mutants caught | met |
| Hand-off views | committed LEF and Liberty equal the built ones | `rebuilt` passes, port budgets held (`make check-views`) | met |
| Power, workload at TT | none | 182.4 mW, 164.5 mW of it in the macros | - |

The macros have typical-only timing and power views, so every figure that
involves them (the macro paths' slack, power and drop) is an estimate. The
worst setup path runs through a filter macro. The drop rests on an assumed
bump array that the chip's bump plan must confirm (`doc/integration.rst`).
Placed cells against the planned 80,000 are a figure of the project's own
layout check; the size bar of sign-off is a ceiling at twice that.

Two mutants survive. Mutant 15 inverts one tag bit that is only ever
compared with tags inverted alike, so no stimulus at the ports tells it apart.
Mutant 110 holds bit 27 of a counter, which the sign-off testbench cannot
reach in its time; the own wrap test (`make test`) kills it (`runs/r08_mutants.rst`).

Open points, none of them a sign-off item, are listed below.

- The SRAM macros have typical-only views, so macro timing, power and drop are estimates.
- The bump array is assumed and must be confirmed by the chip's bump plan.
- The LEF and Liberty views have not been read by a chip-level router or timer, and their arcs carry no on-chip-variation derate.
- The equivalence proofs run with the control rule off, so glitches and the `clk`/`hclk` paths are left to the crossing check and the testbench.
- The first global route of the routing stage, used only for repair's estimates, still ends with 2 overflowed edges; the routes that detailed routing follows end with none.

RTL freeze is at commit `8c17db0` (the three-flop reset synchronizer), with
the outline fixed in `flow/settings.tcl`.

## Building

The installed `signoff` command is the project's sign-off and a tool that the
project needs. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`. Only the
ASAP7 kit is used. `make kit` builds the reduced copy of it under `build/`
without the withdrawn shape, and every flow step reads macros from that copy.

| Command | Result |
|---|---|
| `make gds` | synthesis, every layout stage, the ECO stage and the GDS, from committed files |
| `make views` | hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode (`make views-commit` copies the LEF and Liberty into `views/`) |
| `make test` | the reference model's tests, the tests of the own checks, every testbench run and the counter wrap test |
| `make own-checks` | scan shift, four-state reset, layout figures, netlist latency, withdrawn shape, views against the port budgets |
| `make equiv` | equivalence of the final netlist with the RTL |
| `make ci` | the test command: what CI runs, and what `.ci/run` calls |
| `make signoff` | the whole sign-off after `make gds`, the own checks and the views (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make flow-check` | the flow's own bars: overflow, router markers, limits, unconstrained paths |
| `make correlate` | the layout session's timing against a sign-off run's parasitics |

Make redoes a stage when the content of one of its inputs changes. `build/`
may be a link to a folder elsewhere.

From a clean checkout, `make gds` rebuilds the routed database
(`build/flow/6_eco.odb`, with `6_final.def`) and the GDS (`build/flow/6_final.gds`)
in about five minutes on eight threads, `make views` writes the hand-off
views to `build/views`, and `make signoff` runs all of it and the sign-off in
about 50 minutes. The flow is deterministic at its pinned thread count and
seed, so the figures above are reproduced.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file, top `cgp` |
| `tb/`, `tests/`, `model/` | testbench, cases and their generator, Python reference model |
| `constraints/` | SDC by mode, `func` and `shift` |
| `flow/` | one layout script per stage, settings by stage |
| `scripts/` | kit set-up and the own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review table, rebanked table, integration notes |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts and notes |
| `views/` | committed hand-off views (abstract LEF, Liberty at SS and FF), generated by `make views` |
