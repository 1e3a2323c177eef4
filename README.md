# Roseg-CGP

Roseg-CGP is the call-graph instruction prefetcher of an eight-thread server
core. It follows each thread's calls and returns, learns which instruction
lines miss after a function is entered from a given call site, and issues
those lines to the L2 on the next entry into that context, behind the demand
misses that share its L2 request port. The block is one flat SystemVerilog
level, `cgp`, on ASAP7 with about 80,000 placed cells and 36 SRAM macros,
closed at 1.15 GHz (SS, 0.63 V, 100 C) and, as release 2.2, at 1.25 GHz
with gated macro clocks at less than half the power of release 2.0. The
call-graph table is rebanked on pairs of 256x64 macros, because the current
memory release withdraws the 256x128 shape
([doc/rebanked_table.rst](doc/rebanked_table.rst)).

![Floorplan of release 2.2, cells coloured by unit, spare clusters and macro clock gates boxed](doc/images/cgp_layout_2.2.png)
*Release 2.2, drawn by `flow/picture.py` (`make lp22-picture PICTURE_GATES=1`).*

## Releases

Each release is named by the commit that added its sign-off figures to
[runs/signoff.csv](runs/signoff.csv), as the repository has no tags (1.0:
`bab846e`, documents on `e1540fc`). Run `cln8` rebuilt all five in one
clean clone of `92e24f0` and gave these verdicts; `cln10` rebuilt 2.0 and
2.2 in a clean clone of `f545828`. The history and make targets of each
release are in [doc/releases.rst](doc/releases.rst).

| Release | Commit | Change | Verdict in `cln8` | Record |
|---|---|---|---|---|
| 1.0 | `bab846e` | layout R26 at 1.15 GHz | PASS `cgp` | [R10](runs/r10_release.rst) |
| 1.1 | `03cce6f` | functional ECO, `thread_prefetch_enable` | PASS `cgp-eco` | [R11](runs/r11_eco.rst) |
| 1.2 | `30115fa` | spare cells and revision cells | PASS `cgp-eco12` | [R12](runs/r12_spares.rst) |
| 1.3 | `bd7d50e` | metal only, STATUS bit 1 `requests_outstanding`, revision 0x13 | OPEN `cgp-eco13` | [R13](runs/r13_metal.rst) |
| 2.0 | `7efdfab` | 1.25 GHz grade of 1.3 | PASS `cgp_g125` | [R14](runs/r14_grade.rst) |
| 2.1 | `0683e68` | low-power 1.25 GHz grade, gated macro and register clocks, revision 0x21 | PASS `cgp_lp` in `cln9` | [R16](runs/r16_power.rst) |
| 2.2 | `f545828` | ECO on 2.1, register crossing mended, revision 0x22 | PASS `cgp_lp` in `cln10` | [R17](runs/r17_crossing.rst) |

Run `cln9` (clean clone of `2840c97`) gave the same verdicts for 1.0 to
2.0 and PASS for 2.1. Only SIGNOFF PASS signs a release off. Release 1.3 is
OPEN because sign-off's `cells_added` and `cells_removed` read 1 each for
the revision pair of bit 0, where a metal-only change allows 0. These tool
rows stay in [signoff/pending](signoff/pending), and `make eco13-cells`,
which finds no cell added, removed, resized or moved, stands in for them.

Releases 1.0 to 2.1 keep two defects of the register crossing that 2.2
mends: a write cut by a fabric reset while it waits can take other data,
and a read cut by a core reset can end OKAY with reset values. The
1.15 GHz bin (1.3) keeps them; the 1.25 GHz bin takes 2.2. The layout of
2.1 stays as the base of 2.2, and its own checks, views and sign-off run
at `d7d2859`.

## Targets

The table gives the figures of releases 2.2 and 1.3 and their runs, where
`E22` and `L13` stand for the own checks on those layouts. Figures resting
on the typical-only macro views are estimates (est.).

| Target | Limit | 2.2 | 1.3 | Run |
|---|---|---|---|---|
| Setup, SS, `func` | 0.8 ns (2.2), 0.869565 ns (1.3), 26 ps uncertainty, 5% OCV | +3.40 ps | +9.67 ps (est.) | `e22`, `e13p` |
| Hold, FF, TT and SS | 8 ps uncertainty | +12.21 ps (est.) | +7.69 ps | `e22`, `e13p` |
| Port budgets, port-register skew | block specification section 12.3, skew 5% of the period | pass, 21.3 ps | pass, 12.4 ps | `e22`, `e13p` |
| Slew, capacitance, fanout | Liberty and SDC, slew 320 ps | none over, 242 ps | none over, 281 ps | `e22`, `e13p` |
| Power, workload at TT | 110 mW | 86.9 mW (est.), 2.0 drew 197.9 | none for 1.3, 182.6 mW (est.) | `e22`, `e13p` |
| Standard-cell power | 19.0 mW, own target 18.0 mW | 9.54 mW | - | `e22` |
| Macro clocks gated | edges equal to accesses | 11,320 and 4,100 edges, no late or surplus cycle | - | `E22` |
| Event-to-request latency | at most 9 cycles | 6 | 6 | `E22`, `e13f` |
| L2 requests per cycle | 1.0 | 1.0 | 1.0 | `E22`, `e13f` |
| Placed cells, SLVT share | 160,000, 32% | 77,625, 19.8% | 82,188, 16.6% | `E22`, `L13` |
| Die area, macros | 59,915 um2, 36 macros | 59,914.7 um2, 36, slot of 2.0 | 59,914.7 um2, 36 | `E22`, `e13p` |
| Static IR drop | 3% per rail | 1.68% (est.) | 2.28% (est.) | `e22`, `e13p` |
| DRC, LVS, layers | no error, M1 to M7 | pass | pass | `cln10`, `e13p` |
| Equivalence | netlist equal to the RTL | proved | proved | `e22`, `eq22`, `e13p`, `cln8` |
| Testbench, coverage, mutants | sign-off bars | 12 runs, coverage and mutants pass (29 of 30, survivor of 2.0) | 12 runs, 29 of 30 and 19 of 20 mutants | `e22`, `f13` |
| Metal-only change | no cell changed, at most 65 nets | - | 0 cells, 65 nets, sign-off 1 and 1 (open) | `L13`, `e13p`, `tool1` |

## Open points

Further points of each release are in [doc/releases.rst](doc/releases.rst).

- 1.3 stays open on its two tool rows, which `tool1` and `tool2` read as 1 and 1 again ([R13](runs/r13_metal.rst) section 5).
- The fault that resets STATUS bit 1 to 1 passes the bench ([R15](runs/r15_status_reads.rst)).
- 1.3's test patterns must be generated again ([doc/eco_13.rst](doc/eco_13.rst) section 7).
- 2.2 takes the write data at the first data-phase edge, so a master must hold `hwdata` to it even when `hresetn` falls first ([R17](runs/r17_crossing.rst) section 5).
- 2.2's macro power is that of a typical-only view that charges every clock edge, so the silicon saving is smaller, and it rests on the locked workload ([R16](runs/r16_power.rst) section 7).
- The RTL of 2.1 and 2.2 is not proved equal to 2.0's, since the clocks differ; the locked bench, the RTL assertion and `make check-gates-lp22` stand for it ([R16](runs/r16_power.rst) section 6).
- The SRAM macros have typical-only views, so their timing, power and drop are estimates ([doc/spec.rst](doc/spec.rst) section 12.1).
- The bump array is assumed and must be confirmed by the chip ([doc/integration.rst](doc/integration.rst)).
- No chip-level tool has read the views, whose arcs carry no OCV derate ([R10](runs/r10_release.rst) section 3).
- Equivalence runs with the control rule off, so glitches and `clk`/`hclk` paths rest on the crossing check and bench ([tools/README.rst](tools/README.rst) section 4).

## Building

The installed `signoff` command is the project's sign-off and a tool that
the project needs. The other tools and their steps are listed in
[tools/README.rst](tools/README.rst). Only the
ASAP7 kit is used, through a copy without the withdrawn shape (`make kit`).
Python 3.11 or later runs the model, tests and own checks; make installs
`pytest` and `klayout` with pip if missing.

| Command | Result |
|---|---|
| `make` | release 1.0 from committed files, from synthesis to GDS |
| `make eco-gds`, `eco12-gds`, `eco13-gds`, `g125-gds`, `lp22-gds` | releases 1.1 to 1.3, each on the database of the one before, 2.0, and 2.2 on the database of 2.1 |
| `make test`, `own-checks`, `views`, `equiv` | tests, own checks, hand-off views and equivalence of 1.0, and of each later release (`eco13-test`, `lp22-own-checks`, `equiv-lp22`) |
| `make signoff` | layouts, own checks, views and sign-off of all six configurations (`-j2` runs two side by side, `SIGNOFF_FLAGS=--record` or `--release`) |
| `make ci` | the test command |

The test command is `make ci`, which `.ci/run` calls once make and `pytest`
are installed. It runs the tests, the function groups of all six
configurations, the 1.0 layout with its checks and equivalence, the stages
of 1.1 to 1.3, and the synthesis of 2.0 and 2.2. The other layouts and the
sign-off of routed layouts are left to `make signoff`. Make redoes a step
when an input's content changes, and `build/` may be a link.
