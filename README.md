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

![Floorplan of the cgp block, release 1.1, with cells coloured by unit](doc/images/cgp_layout_1.1.png)
*The layout of release 1.1: the ECO layout that `make eco-gds` builds on the routed
database of release 1.0 (sign-off runs `eco1`, `cln2` and `cln3`), drawn by `flow/picture.py`
through `make eco-picture`. Standard cells are coloured by unit, and a gate outside the
named registers takes the unit of the registers it connects to. Routing and the supply mesh are not drawn.
The picture of release 1.0 is `doc/images/cgp_layout.png`.*

## Release 1.1

Release 1.1 adds a prefetch enable for each thread. Software can now stop
prefetching for one thread, such as a thread that streams through code and
pollutes the L2, while the other seven keep prefetching. CTRL gains
`thread_prefetch_enable` in bits 15:8, one bit per thread, each reset to 1, so
CTRL resets to 0x0000_FF13. A hit enters the burst generator only when
`prefetch_enable` and its thread's bit are both set. Entries already queued are
still issued, and demand misses, learning, updates and every counter behave as
in release 1.0. `doc/interface.rst` (sections 3.2 and 4) gives the field, the
outcome of a write that lands at the edge of a hit, and what HITS and
HITS_DROPPED count for a masked thread. A write of 1.0's reset value
0x0000_0013 now masks every thread, so software must write bits 15:8 back.

The change was made as a functional ECO on the routed database of release
1.0, whose RTL, constraints and layout scripts are unchanged. `eco/` holds the
RTL change and the test change as patches, which make applies to a copy under
`build/eco/src`, and the scripted ECO stage (`doc/eco.rst`): synthesis of the
patched RTL, the changed cones found by simulation against the layout
netlist, only the new and resized cells placed, only the changed nets rerouted.
Its sign-off configuration, `signoff/cgp_eco.toml`, takes the same limits
(`signoff/cgp.limits.toml`), the patched bench, and a `[frozen]` table that
holds the ECO layout to the released one.

The whole sign-off `eco1` of the ECO layout (`signoff run signoff/cgp_eco.toml
--record`, on the build of commit `985ee23`) printed

    SIGNOFF PASS cgp-eco: 30 passed; not applicable: antenna, levels, faults, record

and recorded its figures in `runs/signoff.csv`. One `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of commit `353d0b4`, with an empty
`build/` and `pytest` not installed (run `cln3`), rebuilt release 1.0 and the
ECO, passed the own checks on both layouts, built both sets of views and
printed

    SIGNOFF PASS cgp: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cgp-eco: 30 passed; not applicable: antenna, levels, faults, record

leaving `runs/signoff.csv` as committed, since both runs recorded the figures
already in it. The DEFs of both releases were byte for byte those of the
working build in which the ECO layout `E1` was made. An earlier clean run,
`cln2` at commit `4018d19`, had stopped at the ECO's sign-off for a missing prerequisite, fixed in
`d0cbd90` (`runs/r11_eco.rst`, section 7). Run `cln4` repeated the whole clean
`make signoff SIGNOFF_FLAGS=--record` at commit `dce4c53`, after the own
checks and the ECO stage had been rewritten without a change of function,
and gave the same two verdicts, the same recorded figures and the same DEFs.

The figures below come from `eco1` and, where marked, from the own checks
on the same layout (`make eco-own-checks`).

| Target | Limit | Release 1.1 | Status |
|---|---|---|---|
| Core clock setup, SS, `func` | 0.869565 ns, 26 ps uncertainty, 5% OCV | +9.90 ps worst slack (1.0: +10.04) | met |
| Hold, FF, TT and SS, both modes | 8 ps uncertainty | +10.12 ps worst slack, FF (1.0: +4.94) | met |
| Fabric clock | 2 ns, 60 ps uncertainty | within the slack check | met |
| Scan shift | 10 ns | +3.83 ns setup at SS | met |
| Port budgets, port-register skew | at the mean clock arrival | `sdc` and `clocks` pass, port skew 13.9 ps | met |
| Clock slew at registers | 60 ps at typical | 39.3 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over, worst slew 242 ps of 320 | met |
| Event-to-request latency, no contention | at most 9 cycles | 6 on the patched RTL and on the routed netlist (`make eco-own-checks`) | met |
| L2 requests per cycle, saturated window | 1.0 | 1.000 on the RTL, 1.0 on the routed netlist (`make eco-own-checks`) | met |
| Placed cells | about 80,000 | 79,597 (63,893 synthesized) | met |
| Macros | 32 x 256x64, 4 x 256x34 | 36 placed, 23,971.9 um2 | met |
| Withdrawn 256x128 shape | 0 in netlist and GDS | 0 and 0 (`make eco-own-checks`) | met |
| Outline | 543.888 x 110.160 um die, fixed at RTL freeze | unchanged, 68.3% placed | met |
| Static IR drop at the assumed bump array | at most 3% per rail | 2.28% (16.0 mV), an estimate on typical-only macro views | met |
| SLVT share | at most 32% of cells | 17.1% (`make eco-own-checks`) | met |
| Signal layers | M1 to M7, M8 and M9 power only | none above M7 | met |
| DRC, router markers, LVS | no error beyond a stock block's | `drc`, `routing`, `lvs` pass, 0 router markers after the ECO's routing | met |
| Scan | 16 chains, full scan | chain 0 of 1,595, 13 of 1,587 and 1 of 1,588 on `clk`, 1 of 63 on `hclk`, all shift (`make eco-own-checks`) | met |
| Equivalence | final netlist equal to the RTL | proved by sign-off (`equiv`, `rtl`) and by `make equiv-eco` | met |
| Testbench, coverage, mutants | sign-off bars | 12 runs pass, 99.2% lines, 98.5% branches, 29 of 30 and 19 of 20 mutants caught | met |
| Hand-off views | committed LEF and Liberty equal the built ones | `rebuilt` passes on `views/1.1`, port budgets held (`make eco-own-checks`) | met |
| Frozen layout | ports, pins, pin order, outline, placement, clock tree kept | 0 changes beyond the 92 listed cells | met |
| Power, workload at TT | none | 182.4 mW | - |

The ECO's own figures, from sign-off `frozen` and `goals` (`runs/r11_eco.rst`):

| Figure | Ceiling | Release 1.1 |
|---|---|---|
| Cells of the synthesized change | - | 182 (166 logic cells, 16 registers) on 373 nets |
| Cells added | 364 | 259 (166 logic, 8 port buffers, 16 registers, 69 hold buffers) |
| Cells removed | 166 | 75 |
| Cells resized, moved | - | 16, 1 |
| Nets rerouted | 1,119 | 774 |
| Ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed cells | 0 changes |
| Worst setup and hold, layout session | - | +0.82 and +12.99 ps (1.0: +4.16 and +10.66) |

Nine faults of the change, put into copies of the patched RTL by `make
eco-faults`, were run against the patched bench: eight are caught, and one
(both enables taking effect one edge late) behaves as a write performed at
the fourth core edge, which the specification allows (`runs/r11_eco.rst`).

The hand-off views of release 1.1 are in `views/1.1/` and are current. Those
of release 1.0 stay in `views/` (`doc/integration.rst`, section 8).

## Release 1.0

Release 1.0 is commit `bab846e`. Its sign-off (`signoff/cgp.toml`) still
passes, its `record` check included, and `make gds` still rebuilds its
database. Its targets and figures are in `runs/r10_release.rst`. The
repository carries no release tag, and releases are named by commit.

## Open points

None of these is a sign-off item.

- The SRAM macros have typical-only views, so macro timing, power and drop are estimates. The worst setup path of both releases runs through a filter macro.
- The bump array is assumed and must be confirmed by the chip's bump plan (`doc/integration.rst`).
- The LEF and Liberty views have not been read by a chip-level router or timer, and their arcs carry no on-chip-variation derate.
- The equivalence proofs run with the control rule off, so glitches and the `clk`/`hclk` paths are left to the crossing check and the testbench.
- The first global route of the routing stage of release 1.0, used only for repair's estimates, still ends with 2 overflowed edges, while the routes that detailed routing follows end with none.
- Release 1.1 lengthens scan chain 0 to 1,595 flip-flops, so one load takes 1,595 shift cycles instead of 1,588.
- The bench sees only the ports, so it cannot tell a design that performs a CTRL write at the third core edge after the first wait state from one that performs it at the fourth. The specification allows both.
- Two sign-off mutants of release 1.0 survive with written arguments (`runs/r08_mutants.rst`). Release 1.1's sign-off leaves the same two alive, as mutants 15 and 111, and `make eco-test` runs the wrap test that kills mutant 111.

RTL freeze of release 1.0 is at commit `8c17db0`, with the outline fixed in
`flow/settings.tcl`.

## Building

The installed `signoff` command is the project's sign-off and a tool that the
project needs. The synthesis, layout, simulation and equivalence tools, their
versions and which step each runs are listed in `tools/README.rst`. KLayout
and GNU make come with the machine. Only the ASAP7 kit is used. `make kit`
builds the reduced copy of it under `build/` without the withdrawn shape, and
every flow step reads macros from that copy.

Python 3.11 or later runs the model, the tests and the own checks. They import
two packages beyond the standard library: `pytest` (model tests and view
check) and KLayout's module `klayout` (withdrawn-shape check). Make installs
each with `python3 -m pip install` when `python3` cannot import it (target
`python-packages`, a prerequisite of every target that needs them), and
`.ci/run` installs `pytest` and GNU make itself.

| Command | Result |
|---|---|
| `make gds` | release 1.0: synthesis, every layout stage, its timing ECO stage and the GDS, from committed files |
| `make eco-gds` | release 1.1: the patched copy, its synthesis and the functional ECO on the 1.0 database, in `build/eco/` |
| `make views`, `make eco-views` | hand-off views of release 1.0 in `build/views` and of 1.1 in `build/eco/views` (`views-commit` and `eco-views-commit` copy the LEF and Liberty into `views/` and `views/1.1/`) |
| `make test`, `make eco-test` | the reference model's tests, the tests of the own checks, every testbench run and the counter wrap test, for each release |
| `make own-checks`, `make eco-own-checks` | scan shift, four-state reset, layout figures, netlist latency and L2 rate, withdrawn shape, views against the port budgets |
| `make equiv`, `make equiv-eco` | equivalence of each release's final netlist with its RTL |
| `make eco-faults` | the faults of the change against the patched bench |
| `make ci` | the test command: what CI runs, and what `.ci/run` calls |
| `make signoff` | the whole sign-off of release 1.0 and then of release 1.1, after the layouts, own checks and views (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make flow-check` | the flow's own bars: overflow, router markers, limits, unconstrained paths |
| `make correlate` | the layout session's timing against a sign-off run's parasitics |

Make redoes a stage when the content of one of its inputs changes. `build/`
may be a link to a folder elsewhere.

Run `cln3`, on a machine of 15 cores and 48 GiB with eight threads for each
layout step, four sign-off jobs and nothing else running: the whole clean
`make signoff` of both releases took 3 h 3 min of wall time, 93 minutes of it
up to the 1.0 verdict (layout, own checks, views and the sign-off command) and
90 minutes for the ECO (synthesis, layout, own checks, views and its sign-off).
In run `cln2` on the same machine, `make gds` rebuilt the 1.0 database and GDS
in about 8 minutes, and the ECO's synthesis and layout take about 4. Run `cln4` took
3 h 24 min on the same machine. The clean run of release 1.0 alone had taken
89 minutes. Times on other machines differ. The
flow is deterministic at its pinned thread count and seed: the clean build
gave byte-identical DEFs of both releases.

CI (`make ci`, called by `.ci/run`) runs the tests, `signoff run --only
lock,design,bench,coverage,mutants` on `signoff/cgp.toml` and `--only
lock,design,bench` on `signoff/cgp_eco.toml`, the 1.0 layout with its flow
checks, early sign-off and equivalence, and the ECO stage with its frozen-table
check. From an empty `build/` and an empty HOME it passed in 26 minutes at
commit `cf7f776`, alone on the machine of run `cln3`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | one module per file, top `cgp`, as frozen for release 1.0 |
| `eco/` | release 1.1: RTL and test patches, the ECO stage, its make rules and scripts |
| `tb/`, `tests/`, `model/` | testbench, cases and their generator, Python reference model |
| `constraints/` | SDC by mode, `func` and `shift` |
| `flow/` | one layout script per stage, settings by stage |
| `scripts/` | kit set-up and the own checks |
| `signoff/` | sign-off configurations of both releases, shared settings, locked limits, pending items |
| `doc/` | specification, interface, ECO plan, review table, rebanked table, integration notes |
| `runs/` | run table, run records and recorded sign-off figures |
| `tools/` | tool-specific scripts and notes |
| `views/`, `views/1.1/` | committed hand-off views (abstract LEF, Liberty at SS and FF) of release 1.0 and 1.1 |
