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

![Floorplan of the cgp block on layout R24, with cells coloured by unit](doc/images/cgp_layout.png)
*Layout R24 (sign-off run `full4`), drawn by `flow/picture.py` through `make picture`.
Standard cells are coloured by unit, and a gate outside the named registers takes the
unit of the registers it connects to. Routing and the supply mesh are not drawn.*

## Targets and results

The whole sign-off run `full4` on the layout of run R24 (the flow of commit
`297034d`) passed every check but `electrical`, which failed only because
two pending rows for a slew miss of the previous layout were still listed;
nothing failed under them. With the rows removed, `signoff run --only
electrical` on the same layout (run `elec4`) passes, 13 of 13 items. No whole
run has yet printed SIGNOFF PASS, so the block is not signed off until the
next `make signoff` confirms it. The figures below come from `full4` and from
the project's own checks. `runs/` has the records.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock setup, SS, `func` | 0.869565 ns, 26 ps uncertainty, 5% OCV | +18.71 ps worst slack | met |
| Hold, FF and SS, both modes | 8 ps uncertainty | +5.06 ps worst slack | met |
| Fabric clock | 2 ns, 60 ps uncertainty | within the slack check | met |
| Scan shift | 10 ns | +3.81 ns setup at SS | met |
| Port budgets, port-register skew | at the mean clock arrival | `sdc` and `clocks` pass, port skew 24 ps | met |
| Clock slew at registers | 60 ps at typical | 31.7 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over (`elec4`) | met |
| Event-to-request latency, no contention | at most 9 cycles | 6 on the RTL and on the routed netlist | met |
| L2 requests per cycle, saturated window | 1.0 | 1.000 | met |
| Placed cells | about 80,000 | 82,084 (63,734 synthesized) | met |
| Macros | 32 x 256x64, 4 x 256x34 | 36 placed, 23,971.9 um2 | met |
| Withdrawn 256x128 shape | 0 in netlist and GDS | 0 and 0 (`make check-withdrawn`) | met |
| Outline | 5:1 strip from 62% starting utilization | 539.568 x 105.840 um core, 68.6% placed | met |
| Static IR drop at the assumed bump array | at most 3% per rail | 2.57% (18.0 mV), an estimate on typical-only macro views | met |
| SLVT share | at most 32% of cells | 23.3% (`make check-layout`) | met |
| Signal layers | M1 to M7, M8 and M9 power only | none above M7 | met |
| DRC, router markers, LVS | no error beyond a stock block's | `drc`, `routing`, `lvs` pass, 0 router markers | met |
| Scan | 16 chains, full scan | 15 x 1,587 on `clk`, 1 x 54 on `hclk`, all shift (`make check-scan`) | met |
| Equivalence | final netlist equal to the RTL | proved by sign-off and by `make equiv` | met |
| Testbench, coverage, mutants | sign-off bars | 12 runs pass, coverage passes, 29 of 30 and 19 of 20 mutants caught | met |

The macros have typical-only timing and power views, so every figure that
involves them (the macro paths' slack, power and drop) is an estimate.
Placed cells against the planned 80,000 are a figure of the project's own
layout check; the size bar of sign-off is a ceiling at twice that.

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
| `make test` | the reference model's tests and every testbench run |
| `make own-checks` | scan shift, four-state reset, layout figures, netlist latency, withdrawn shape |
| `make equiv` | equivalence of the final netlist with the RTL |
| `make ci` | the test command: what CI runs, and what `.ci/run` calls |
| `make signoff` | the whole sign-off after `make gds` and the own checks |

Make redoes a stage when the content of one of its inputs changes. `build/`
may be a link to a folder elsewhere.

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
