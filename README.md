# Roseg-CGP

Roseg-CGP is the call-graph instruction prefetcher of an eight-thread server
core. It follows each thread's calls and returns, learns which instruction
lines miss after a function is entered from a given call site, and issues those
lines to the L2 on the next entry into that context, behind the demand misses
that share its L2 request port. The block is one flat SystemVerilog level,
`cgp`, closed on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C) with about 80,000 placed
cells and 36 SRAM macros. Its call-graph table is rebanked on pairs of 256x64
macros, because the current memory release withdraws the 256x128 shape
(`doc/rebanked_table.rst`).

![Floorplan of the cgp block, release 1.3, with cells coloured by unit, the spare clusters marked and the used spares and rerouted nets drawn](doc/images/cgp_layout_1.3.png)
*Release 1.3, drawn by `flow/picture.py` (`make eco13-picture`) with cells coloured
by unit, free spare clusters boxed in yellow, the 30 used spares in magenta and
the 65 rerouted nets in red, without the other routing and the supply mesh.
Releases 1.0 to 1.2 are `doc/images/cgp_layout.png`, `cgp_layout_1.1.png` and
`cgp_layout_1.2.png`.*

## Release 1.3

Release 1.3 adds STATUS bit 1, `requests_outstanding`, which reads 1 while
an L2 request holds a tracker slot, so that firmware can stop an idle core's
clock only when no completion can still arrive (`doc/interface.rst` section
3.5, `doc/integration.rst` section 10), and moves the revision field to 0x13.
It is made in metal only on the routed layout of release 1.2, from 30 of its
spare cells (`doc/eco_13.rst`): no cell is added, moved or resized, 65 nets
are rerouted on M2 to M5, and the masks M1 to M5 and V1 to V4 change while
the base layers and V5 to M9 are held, as the `[frozen]` table of
`signoff/cgp_eco13.toml` checks. @@RUNS13@@

## Release 1.2

Release 1.2 makes the released layout ready for changes in metal only. It
adds 126 clusters of spare cells along the strip (2,394 cells, 1.70% of the
standard-cell area, `doc/spares.rst`) and a revision field in ID bits 7:0,
read from eight tie-cell pairs, so that ID reads 0x4347_5012
(`doc/interface.rst`, section 3.4). The change is an ECO stage on the routed
database of release 1.1 (`doc/eco_12.rst`). Runs `e12b` and `cln5` signed it
off (`runs/r12_spares.rst`, with its targets in section 9).

@@TARGETS@@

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

None of these is a sign-off item.

- The SRAM macros have typical-only views, so macro timing, power and drop are estimates. The worst setup path of both releases runs through a filter macro.
- The bump array is assumed and must be confirmed by the chip's bump plan (`doc/integration.rst`).
- The LEF and Liberty views have not been read by a chip-level router or timer, and their arcs carry no on-chip-variation derate.
- The equivalence proofs run with the control rule off, so glitches and the `clk`/`hclk` paths are left to the crossing check and the testbench.
- The first global route of the routing stage of release 1.0, used only for repair's estimates, still ends with 2 overflowed edges, while the routes that detailed routing follows end with none.
- The spare flops of release 1.2 lengthen the longest `clk` chain to 1,614 flip-flops (1,588 in release 1.0, 1,595 in 1.1), so one load takes 1,614 shift cycles.
- The gated stacks at the east end have no spare flop within the reach, since spare flops take only ungated clock leaves. A metal fix there that needs a flop uses one up to 79 um away, or the base layers.
- The read path of each revision bit held at 0 is cut by the constant and not timed. A later release that flips a bit times that path at its own sign-off.
- The dont-touch marks of the spares and revision cells live in the database, which the DEF does not carry, so no check reads them.
- The bench sees only the ports, so it cannot tell a design that performs a CTRL write at the third core edge after the first wait state from one that performs it at the fourth. The specification allows both.
- Two sign-off mutants of release 1.0 survive with written arguments (`runs/r08_mutants.rst`). Release 1.1's sign-off leaves the same two alive, as mutants 15 and 111, and `make eco-test` runs the wrap test that kills mutant 111.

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
| `make eco12-spare-timing` | control-endpoint slack, the spare flops' clocks and chain links, revision read paths and tie nets of release 1.2 against 1.1 |
| `make equiv`, `make equiv-eco`, `make equiv-eco12`, `make equiv-eco13`, `make eco-faults`, `make eco13-faults` | equivalence of each release's final netlist with its RTL, and the faults of the 1.1 and 1.3 changes against the patched bench |
| `make signoff` | the whole sign-off of the four releases, after their layouts, own checks and views; with `make -j2` two sign-off runs go side by side, which one run's 15 GB allows (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make ci`, `make flow-check`, `make correlate` | the test command that `.ci/run` calls, the flow's own bars (overflow, router markers, limits, unconstrained paths), and the layout session's timing against a sign-off run's parasitics |

Make redoes a stage when the content of one of its inputs changes, and `build/`
may be a link. CI (`make ci`) runs the tests, the function groups of the four
sign-off configurations, the 1.0 layout with its flow checks, early sign-off
and equivalence, the ECO stages of releases 1.1 and 1.2 with their
frozen-table checks, and the metal-only stage of release 1.3, which fails on a
router marker, an antenna violation or negative slack. It leaves out the GDS,
the own checks, the views, the spare timing, the equivalence of the ECO
netlists, the faults of the changes and the sign-off of the routed layouts,
which `make signoff` and the named targets run.
