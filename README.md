# Roseg-CGP

Roseg-CGP is the call-graph instruction prefetcher of an eight-thread server
core. It follows each thread's calls and returns, learns which instruction
lines miss after a function is entered from a given call site, and issues those
lines to the L2 on the next entry into that context, behind the demand misses
that share its L2 request port. The block is one flat SystemVerilog level,
`cgp`, closed on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with about 80,000 placed
cells and 36 SRAM macros, and as release 2.0 at 1.25 GHz. Its call-graph table is rebanked on pairs of 256x64
macros, because the current memory release withdraws the 256x128 shape
(`doc/rebanked_table.rst`).

![Floorplan of the cgp block, release 1.3, with cells coloured by unit, the spare clusters marked and the used spares and rerouted nets drawn](doc/images/cgp_layout_1.3.png)
*Release 1.3, drawn by `flow/picture.py` (`make eco13-picture`) with cells coloured
by unit, free spare clusters boxed in yellow, the 30 used spares in magenta and
the 65 rerouted nets in red, without the other routing and the supply mesh.
Releases 1.0 to 1.2 are `doc/images/cgp_layout.png`, `cgp_layout_1.1.png` and
`cgp_layout_1.2.png`.*

## Release 2.0

Release 2.0 is the 1.25 GHz grade of release 1.3: the same RTL, ports,
register map and ID (0x4347_5013), laid out anew for a core clock of 0.8 ns
at the same SS corner (`signoff/cgp_g125.toml`). It keeps the outline, pin
shapes, pin order and macro set of release 1.3, so it takes the same slot
on the chip, and carries the spare clusters, revision cells, 16 scan chains
and clock gates of 1.3 in its base layout. The router's higher effort, a
lower price of area and up to 40 ps of useful skew in the clock tree close
it, with no change to the RTL (`runs/r14_grade.rst`). `make g125-gds`
builds it in `build/g125/`.

![Floorplan of release 2.0, with cells coloured by unit and the spare clusters marked](doc/images/cgp_layout_2.0.png)
*Release 2.0, drawn by `flow/picture.py` (`make g125-picture`).*

Release 2.0 meets every target below in sign-off run `g2`, or, where
marked, in its own checks (`make g125-own-checks`), with release 1.3's
figures beside it.

| Target | Limit at 1.25 GHz | Release 2.0 | Release 1.3 | Status |
|---|---|---|---|---|
| Core clock setup, SS, `func` | 0.8 ns, 26 ps uncertainty, 5% OCV | +4.03 ps | +9.67 ps at 0.869565 ns | met |
| Hold, FF, TT and SS, both modes | 8 ps uncertainty | +8.73 ps, FF | +7.69 ps | met |
| Port budgets | event 358.8, miss 322.0, L2 400.2, AHB 800 ps | `sdc` and `clocks` pass, port skew 15.2 ps | 390, 350, 435, 800 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over, worst slew 299 ps of 320 | 281 ps | met |
| SLVT share | at most 32% of cells (own check) | 22.8% | 16.6% | met |
| Event-to-request latency | at most 9 cycles | 6 (bench and routed netlist) | 6 | met |
| L2 requests per cycle | 1.0 | 1.0 | 1.0 | met |
| Placed cells | at most 160,000 | 81,408 | 82,188 | met |
| Macros | 36 | 36, 23,971.9 um2 | 36 | met |
| Die area, drop-in | 59,915 um2, outline, pins and pin order of 1.3 | 59,914.7 um2, `frozen` 4 of 4 | - | met |
| Static IR drop | at most 3% per rail, macros at 1.522 and 0.979 mW | 2.45% | 2.28% | met |
| Signal layers | M1 to M7 | none above M7 | none above M7 | met |
| DRC, router markers, LVS | no error | `drc`, `routing`, `lvs` pass | pass | met |
| Equivalence | final netlist equal to the RTL | sign-off `equiv`, `rtl`; `make equiv-g125` | proved | met |
| Testbench, coverage, mutants | sign-off bars | 12 runs pass, 99.2% lines, 98.6% branches, 29 of 30 and 19 of 20 mutants | same | met |
| Spares and revision | plan of 1.2 re-derived, revision 0x13 | 137 clusters, 2,606 cells, 0x13 (own check) | 126 clusters | met |
| Power, workload at TT | none | 197.9 mW | 182.6 mW | - |

## Release 1.3

Release 1.3 adds STATUS bit 1, `requests_outstanding`, which reads 1 while
an L2 request holds a tracker slot, so that firmware can stop an idle core's
clock only when no completion can still arrive (`doc/interface.rst` section
3.5, `doc/integration.rst` section 10), and moves the revision field to 0x13.
It is made in metal only on the routed layout of release 1.2, from 30 of its
spare cells (`doc/eco_13.rst`): no cell is added, moved or resized, 65 nets
are rerouted on M2 to M5, and the masks M1 to M5 and V1 to V4 change while
the base layers and V5 to M9 are held, as the `[frozen]` table of
`signoff/cgp_eco13.toml` checks. Runs `e13p`, `e13f` and the clean run `cln6` of all four releases gave
SIGNOFF PASS for releases 1.0 to 1.2 and SIGNOFF OPEN for 1.3, open only on
two cell figures that the sign-off command miscounts (below); the record is
`runs/r13_metal.rst`.

## Release 1.2

Release 1.2 makes the released layout ready for changes in metal only. It
adds 126 clusters of spare cells along the strip (2,394 cells, 1.70% of the
standard-cell area, `doc/spares.rst`) and a revision field in ID bits 7:0,
read from eight tie-cell pairs, so that ID reads 0x4347_5012
(`doc/interface.rst`, section 3.4). The change is an ECO stage on the routed
database of release 1.1 (`doc/eco_12.rst`). Runs `e12b` and `cln5` signed it
off (`runs/r12_spares.rst`, with its targets in section 9).

## Targets

Release 1.3 meets every target below in sign-off runs `e13p` (the layout
groups) and `e13f` (the function groups), or, where marked, in its own checks
(`make eco13-own-checks`), except the two cell figures that sign-off
miscounts, which stay open as tool rows in `signoff/pending`.

| Target | Limit | Release 1.3 | Status |
|---|---|---|---|
| Core clock setup, SS, `func` | 0.869565 ns, 26 ps uncertainty, 5% OCV | +9.67 ps worst slack (1.2: +9.76) | met |
| Hold, FF, TT and SS, both modes | 8 ps uncertainty | +7.69 ps worst slack, FF (1.2: +7.61) | met |
| Fabric clock | 2 ns, 60 ps uncertainty | within the slack check | met |
| Scan shift | 10 ns | +3.83 ns setup at SS | met |
| Port budgets, port-register skew | at the mean clock arrival | `sdc` and `clocks` pass, port skew 12.4 ps | met |
| Clock slew at registers | 60 ps at typical | 39.3 ps | met |
| Slew, capacitance, fanout | Liberty and SDC limits | none over, worst slew 281 ps of 320, on the new index tap `spare_067_nor2_0/B` (1.2: 242) | met |
| Event-to-request latency, no contention | at most 9 cycles | 6 on the patched RTL and on the routed netlist (own check) | met |
| L2 requests per cycle, saturated window | 1.0 | 1.000 on the RTL, 1.0 on the routed netlist (own check) | met |
| Placed cells | about 80,000 | 82,188, unchanged, 30 spares now used | met |
| Macros | 32 x 256x64, 4 x 256x34 | 36 placed, 23,971.9 um2 | met |
| Withdrawn 256x128 shape | 0 in netlist and GDS | 0 and 0 (own check) | met |
| Outline | 543.888 x 110.160 um die, fixed at RTL freeze | unchanged | met |
| Static IR drop at the assumed bump array | at most 3% per rail | 2.28% (16.0 mV), an estimate on typical-only macro views | met |
| Signal layers | M1 to M7, M8 and M9 power only | none above M7; the change's wires on M2 to M5 | met |
| DRC, router markers, LVS | no error beyond a stock block's | `drc`, `routing`, `lvs` pass, 0 router markers | met |
| Scan | 16 chains, full scan | longest `clk` chain 1,614, `hclk` chain 73, used flop in its chain, all shift (own check) | met |
| Equivalence | final netlist equal to the RTL | proved by sign-off (`equiv`, `rtl`) and by `make equiv-eco13` | met |
| Testbench, coverage, mutants | sign-off bars | 12 runs pass, 99.2% lines, 98.6% branches, 29 of 30 and 19 of 20 mutants caught | met |
| Faults of the change | each fails the bench | 7 of 9 fail (`make eco13-faults`); reset value 1 is not visible at the ports, and a bit cleared for the one edge after a bad completion is not sampled by any read | 2 listed misses |
| Hand-off views | committed LEF and Liberty equal the built ones | `rebuilt` passes on `views/1.3`, port budgets held (own check) | met |
| Metal only | base layers, placement, clock tree, pins and outline of 1.2 kept | 0 changes in 15 frozen items; masks M1 to M5 and V1 to V4 change, V5 to M9 held | met |
| ECO size | 0 cells added, removed, resized, moved; nets rerouted within the map's count | 0, 0, 0, 0 by `make eco13-cells`; 65 nets of 65 | met |
| ECO size, sign-off's cell figures | as above | cells_added 1 and cells_removed 1 for the revision pair of bit 0, which sign-off counts as absent without nets | open, tool |
| STATUS bit 1 and revision | spec section 3.5, ID 0x4347_5013 | bench (`+test=tracker`), spare check reads 0x13 | met |
| Power, workload at TT | none | 182.6 mW | - |

## Release 1.1

Release 1.1 adds `thread_prefetch_enable` to CTRL in bits 15:8, one bit per
thread, each reset to 1, so CTRL resets to 0x0000_FF13. A hit enters the burst
generator only when `prefetch_enable` and its thread's bit are both set. A
write of 1.0's reset value 0x0000_0013 masks every thread (`doc/interface.rst`,
sections 3.2 and 4). The change is a functional ECO on the routed 1.0 database,
made by the scripted stage in `eco/` (`doc/eco.rst`) and held to that database
by the `[frozen]` table of `signoff/cgp_eco.toml`. Runs `eco1`, `cln3` and
`cln4` signed it off, the last two each in one clean `make signoff` of both
releases (`runs/r11_eco.rst`). Its repair added 42 hold buffers and 27 slew
buffers, 48 of them outside the change (section 9 of that record).

## Release 1.0

Release 1.0 is commit `bab846e`, signed off by run `clean` and the release run
(`runs/r10_release.rst`, with its targets). Its sign-off (`signoff/cgp.toml`)
still passes, `record` included, and `make gds` still rebuilds its database.
RTL freeze is at commit `8c17db0`. Releases are named by commit, without tags.

## Open points

Two items of release 1.3 are open in `signoff/pending`, both faults of the
sign-off command: its `cells_added` and `cells_removed` figures read 1 each
for the revision pair of bit 0, because they count a cell without nets as
absent, so the tie-high cell that 1.2 left unconnected counts as added once
the change connects it. `make eco13-cells` stands in and finds no cell added,
removed, resized or moved, and `[frozen]` placement and base layers pass.
Run `tool1` tried both rows again with the sign-off command at version 1.6d,
and they read 1 and 1 as before.

Release 2.0 has no open sign-off item. Run `cln8`, one uninterrupted clean
`make -j2 signoff SIGNOFF_FLAGS=--record` of all five configurations in a
clone of commit `92e24f0` from an empty build (178 minutes), gave SIGNOFF
PASS for releases 1.0, 1.1, 1.2 and the grade 2.0 and SIGNOFF OPEN for 1.3,
open only on the two tool rows above. The own checks of all five layouts
passed in the same run, every figure written by `--record` equals the
committed `runs/signoff.csv`, and the five DEFs equal those of the working
build byte for byte.

None of the points below is a sign-off item.

- The SRAM macros have typical-only views, so macro timing, power and drop are estimates. The worst setup path of both releases runs through a filter macro.
- The bump array is assumed and must be confirmed by the chip's bump plan (`doc/integration.rst`).
- The LEF and Liberty views have not been read by a chip-level router or timer, and their arcs carry no on-chip-variation derate.
- The equivalence proofs run with the control rule off, so glitches and the `clk`/`hclk` paths are left to the crossing check and the testbench.
- The first global route of the routing stage of release 1.0, used only for repair's estimates, still ends with 2 overflowed edges, while the routes that detailed routing follows end with none.
- The spare flops of release 1.2 lengthen the longest `clk` chain to 1,614 flip-flops (1,588 in release 1.0, 1,595 in 1.1), so one load takes 1,614 shift cycles.
- The gated stacks at the east end have no spare flop within the reach, since spare flops take only ungated clock leaves. A metal fix there that needs a flop uses one up to 79 um away, or the base layers.
- The read path of each revision bit held at 0 (bits 2, 3, 5, 6 and 7 of 0x13) is cut by the constant and not timed. In release 2.0 synthesis keeps each revision net, so every bit's tie cell drives its read logic. Bit 0's select path is timed from release 1.3 on (212.5 ps of setup slack in the stage's timing).
- STATUS bit 1's reset value cannot be seen at the ports, since no read is performed while the core reset holds it, so the fault that resets it to 1 passes the bench (`make eco13-faults`).
- The fault that clears STATUS bit 1 for the one edge after a bad completion also passes: every STATUS read of the bench starts after its settle wait, so none is performed at that edge. A read placed on that edge is still to be written, and stays a listed miss while the bench of release 2.0 is locked as it is.
- The wait of 64 core cycles in the firmware sequence before the core clock is stopped is derived from the specification, and no bench runs the sequence.
- Release 1.3's used flop and read registers capture new values in scan, so the chip's test patterns must be generated again from its netlist.
- The index taps of release 1.3 buffer only nets with less than 300 ps of slack, and the unbuffered tap on `net29514` now has the block's worst slew, 281 ps of 320 at SS.
- The equivalence proof of release 1.3 needs the used spare flop named as its RTL register (`tools/equiv.py --rename`), since the checker found no relation between the registers without it.
- The dont-touch marks of the spares and revision cells live in the database, which the DEF does not carry, so no check reads them.
- The bench sees only the ports, so it cannot tell a design that performs a CTRL write at the third core edge after the first wait state from one that performs it at the fourth. The specification allows both.
- Two sign-off mutants of release 1.0 survive with written arguments (`runs/r08_mutants.rst`). Release 1.1's sign-off leaves the same two alive, as mutants 15 and 111, and `make eco-test` runs the wrap test that kills mutant 111.

- Release 2.0 closes with useful skew in its clock tree, so its port registers sit 15.2 ps from the mean arrival against the 40 ps limit, and its tightest classes are the miss input's wire to the collectors and the filter read into the arbiter (`runs/r14_grade.rst`).
- Release 2.0's three closure attempts before its first build ran the stage scripts by hand, so only its final build is made by `make`.
- The free-run search that places the grade's spares and revision pairs (`flow/grade_g125.tcl`) repeats the one of the release 1.2 stage (`eco/eco_12.tcl`), which was left as it is so that release 1.2 rebuilds unchanged.

## Building

The installed `signoff` command is the project's sign-off and a tool that the
project needs. The synthesis, layout, simulation and equivalence tools, their
versions and their steps are listed in `tools/README.rst`. KLayout and GNU make
come with the machine. Only the ASAP7 kit is used, and `make kit` builds a copy
of it without the withdrawn shape, from which every step reads macros. Python
3.11 or later runs the model, tests and own checks, which import `pytest` and
KLayout's `klayout`. Make installs either with `python3 -m pip install` when it
is missing (`python-packages`).

| Command | Result |
|---|---|
| `make gds`, `make eco-gds`, `make eco12-gds`, `make eco13-gds` | release 1.0 (synthesis, every layout stage, its timing ECO stage and the GDS, from committed files), release 1.1 (the patched copy, its synthesis and the functional ECO on the 1.0 database, in `build/eco/`), release 1.2 (spares and revision cells on the 1.1 database, in `build/eco12/`), and release 1.3 (the spare map and the metal-only stage on the 1.2 database, in `build/eco13/`) |
| `make views`, `make eco-views`, `make eco12-views`, `make eco13-views` | hand-off views of each release in `build/views` and `build/eco*/views` (the `-commit` targets copy the LEF and Liberty into `views/`, `views/1.1/`, `views/1.2/` and `views/1.3/`) |
| `make test`, `make eco-test`, `make eco12-test`, `make eco13-test` | the reference model's tests, the tests of the own checks, every testbench run and the counter wrap test, for each release |
| `make own-checks`, `make eco-own-checks`, `make eco12-own-checks`, `make eco13-own-checks` | scan shift, four-state reset, layout figures, netlist latency and L2 rate, withdrawn shape, views against the port budgets, for releases 1.2 and 1.3 the spares and revision cells against the plan (`make check-spares`, `make check-spares-13` with the used spares), and for release 1.3 the cells against release 1.2 (`make eco13-cells`) |
| `make g125-gds`, `make g125-views`, `make g125-own-checks`, `make equiv-g125`, `make g125-classes`, `make g125-picture`, `make g125-sdc` | release 2.0, the 1.25 GHz grade (synthesis at 0.8 ns, every layout stage with the grade's settings, spares, revision cells and the pins of 1.3, in `build/g125/`), its views (`views/2.0/` by `g125-views-commit`), own checks with the spare check, equivalence, the worst path of each class at a stage (`G125_CLASS_STAGE`), its picture, and the check that `constraints/cgp_g125_func.sdc` is what `scripts/grade_sdc.py` writes |
| `make eco12-spare-timing` | control-endpoint slack, the spare flops' clocks and chain links, revision read paths and tie nets of release 1.2 against 1.1 |
| `make equiv`, `make equiv-eco`, `make equiv-eco12`, `make equiv-eco13`, `make eco-faults`, `make eco13-faults` | equivalence of each release's final netlist with its RTL, and the faults of the 1.1 and 1.3 changes against the patched bench |
| `make signoff` | the whole sign-off of the five configurations (releases 1.0 to 1.3 and the grade), after their layouts, own checks and views; with `make -j2` two sign-off runs go side by side, which one run's 15 GB allows (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make ci`, `make flow-check`, `make correlate` | the test command that `.ci/run` calls, the flow's own bars (overflow, router markers, limits, unconstrained paths), and the layout session's timing against a sign-off run's parasitics |

Make redoes a stage when the content of one of its inputs changes, and `build/`
may be a link. CI (`make ci`) runs the tests, the function groups of the five
sign-off configurations, the 1.0 layout with its flow checks, early sign-off
and equivalence, the ECO stages of releases 1.1 and 1.2 with their
frozen-table checks, the metal-only stage of release 1.3, which fails on a
router marker, an antenna violation or negative slack, and for release 2.0
the check of its generated constraints, its function groups and its
synthesis at 0.8 ns. It leaves out the grade's layout, the GDS,
the own checks, the views, the spare timing, the equivalence of the ECO
netlists, the faults of the changes and the sign-off of the routed layouts,
which `make signoff` and the named targets run.
