# Roseg-CGP

Roseg-CGP is the call-graph instruction prefetcher of an eight-thread server
core. It follows each thread's calls and returns, learns which instruction
lines miss after a function is entered from a given call site, and issues
those lines to the L2 on the next entry into that context, behind the demand
misses that share its L2 request port. The block is one flat SystemVerilog
level, `cgp`, on ASAP7 with about 80,000 placed cells and 36 SRAM macros,
closed at 1.15 GHz (SS, 0.63 V, 100 C). Release 2.3, with gated macro
clocks at less than half the power of release 2.0, serves both the
1.15 GHz and the 1.25 GHz bins. The
call-graph table is rebanked on pairs of 256x64 macros, because the current
memory release withdraws the 256x128 shape
([doc/rebanked_table.rst](doc/rebanked_table.rst)).

![Floorplan of release 2.3, cells coloured by unit, spare clusters and macro clock gates boxed](doc/images/cgp_layout_2.3.png)
*Release 2.3, drawn by `flow/picture.py` (`make lp23-picture PICTURE_GATES=1`).*

## Releases

Each release is named by the commit that added its sign-off figures to
[runs/signoff.csv](runs/signoff.csv), as the repository has no tags (1.0:
`bab846e`, documents on `e1540fc`). Run `cln8` rebuilt all five in one
clean clone of `92e24f0` and gave these verdicts; later clean runs are
named per row. The history and make targets of each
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
| 2.3 | `2e62315` | ECO on 2.2, write data checked against the fabric reset, revision 0x23, both bins | PASS `cgp_lp` and `cgp_lp115` in `cln11` | [R18](runs/r18_write_check.rst) |

Run `cln9` (clean clone of `2840c97`) gave the same verdicts for 1.0 to
2.0 and PASS for 2.1. Only SIGNOFF PASS signs a release off. Release 1.3 is
OPEN because sign-off's `cells_added` and `cells_removed` read 1 each for
the revision pair of bit 0, where a metal-only change allows 0. These tool
rows stay in [signoff/pending](signoff/pending), and `make eco13-cells`,
which finds no cell added, removed, resized or moved, stands in for them.

Releases 1.0 to 2.2 keep defects of the register crossing that 2.3 mends:
a write cut by a fabric reset can take the reset master's data, and before
2.2 a read cut by a core reset can end OKAY with reset values. Both bins
take 2.3. The layouts of 2.1 and 2.2 stay as its bases, and their own
checks, views and sign-off run at `d7d2859` and `f545828`.

## Targets

The table gives the figures of release 2.3 in each bin and their runs,
where `E23` stands for the own checks on its layout. Figures resting on
the typical-only macro views are estimates (est.).

| Target | Limit | 1.25 GHz | 1.15 GHz | Run |
|---|---|---|---|---|
| Setup, SS, `func` | 0.8 ns or 0.869565 ns, 26 ps uncertainty, 5% OCV | +2.97 ps | +47.08 ps | `e23`, `e23s` |
| Hold, FF, TT and SS | 8 ps uncertainty | +12.21 ps (est.) | +12.21 ps (est.) | `e23`, `e23s` |
| Port budgets, port-register skew | block specification section 12.3, skew 5% of the period | pass, 21.3 ps | pass, 21.3 ps | `e23`, `e23s` |
| Slew, capacitance, fanout | Liberty and SDC, slew 320 ps | none over, 242 ps | none over, 242 ps | `e23`, `e23s` |
| Power, workload at TT | 110 mW at 1.25 GHz | 86.9 mW (est.), 2.0 drew 197.9 | 81.0 mW (est.), no limit | `e23`, `e23s` |
| Standard-cell power | 19.0 mW at 1.25 GHz, own target 18.0 mW | 9.58 mW | 8.92 mW | `e23`, `e23s` |
| Macro clocks gated | edges equal to accesses | 11,320 and 4,100 edges, no late or surplus cycle | same layout | `E23` |
| Event-to-request latency | at most 9 cycles | 6 | 6 | `E23`, `e23s` |
| L2 requests per cycle | 1.0 | 1.0 | 1.0 | `E23`, `e23s` |
| Placed cells, SLVT share | 160,000, 32% | 77,969, 20.4% | same layout | `E23` |
| Die area, macros | 59,915 um2, 36 macros | 59,914.7 um2, 36, slot of 2.0 | slot of 1.3 | `E23`, `e23s` |
| Static IR drop | 3% per rail | 1.68% (est.) | 1.55% (est.) | `e23`, `e23s` |
| DRC, LVS, layers | no error, M1 to M7 | pass | pass | `e23`, `e23s` |
| Equivalence | netlist equal to the RTL | proved | proved | `e23`, `eq23` |
| Testbench, coverage, mutants | sign-off bars | 12 runs, coverage and mutants pass (29 of 30, survivor of 2.0) | the same at 0.87 ns | `e23`, `e23s` |

## Open points

Further points of each release are in [doc/releases.rst](doc/releases.rst).

- 1.3 stays open on its two tool rows, which `tool1` and `tool2` read as 1 and 1 again ([R13](runs/r13_metal.rst) section 5).
- The fault that resets STATUS bit 1 to 1 passes the bench ([R15](runs/r15_status_reads.rst)).
- 1.3's test patterns must be generated again ([doc/eco_13.rst](doc/eco_13.rst) section 7).
- A write's data phase is two hclk cycles longer from 2.3 on ([R18](runs/r18_write_check.rst) section 1).
- 2.3's macro power is that of a typical-only view that charges every clock edge, so the silicon saving is smaller, and it rests on the locked workload ([R16](runs/r16_power.rst) section 7).
- The RTL of 2.1 to 2.3 is not proved equal to 2.0's, since the clocks differ; the locked bench, the RTL assertion and `make check-gates-lp23` stand for it ([R16](runs/r16_power.rst) section 6).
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
| `make eco-gds`, `eco12-gds`, `eco13-gds`, `g125-gds`, `lp23-gds` | releases 1.1 to 1.3, each on the database of the one before, 2.0, and 2.3 on those of 2.1 and 2.2 |
| `make test`, `own-checks`, `views`, `equiv` | tests, own checks, hand-off views and equivalence of 1.0, and of each later release (`eco13-test`, `lp23-own-checks`, `equiv-lp23`) |
| `make signoff` | layouts, own checks, views and sign-off of all seven configurations (`-j2` runs two side by side, `SIGNOFF_FLAGS=--record` or `--release`) |
| `make ci` | the test command |

The test command is `make ci`, which `.ci/run` calls once make and `pytest`
are installed. It runs the tests, the function groups of all seven
configurations, the 1.0 layout with its checks and equivalence, the stages
of 1.1 to 1.3, and the synthesis of 2.0 and 2.3. The other layouts and the
sign-off of routed layouts are left to `make signoff`. Make redoes a step
when an input's content changes, and `build/` may be a link.
