R15 STATUS reads placed on an edge
==================================

The bench of release 1.3 missed one fault of STATUS bit 1, a bit that is
cleared for the one edge after a completion with a tag not outstanding
(``runs/r13_metal.rst``, section 6). Every STATUS read started after a settle
wait of six ``hclk`` cycles and was performed long after the injected
completion, so no read fell on the edge that the fault clears. This record
covers the reads that now fall on that edge and on the edges around a take
and a free, the fault run that followed and the function groups of releases
1.3 and 2.0, whose benches both come from ``eco/test_13.patch`` and the new
``eco/test_13_placed.patch``. No RTL, constraint or layout input changed, and
the layouts and layout verdicts of run ``cln8`` stand.

1. Placing the read
-------------------

A read is performed at the third or the fourth ``clk`` edge after the
``hclk`` edge that ends its first wait state (interface specification,
section 3.2). The bench presents the address at a falling ``hclk`` edge, the
address is sampled one ns later and the first wait state ends two ns after
that, so the core edge W that ends the wait is known 3 ns ahead. The bench
counts it from the time of the last core edge and the measured core period,
places the event at edge W + k, and after the access checks that the wait
ended at W and that the event was sampled at the planned edge. A read that
lands elsewhere fails. The perform edge P is W plus the offset that the race
write has shown (three in every run so far). Each read is then checked by
``check_status``, which applies the rule of section 3.5 to the loads and
completions seen at the ports, and by the value that the plan gives, so no
read is compared with a constant.

The placed reads are listed below. Bad completions are driven on tags that
hold no slot, and their number is compared with BAD_COMPLETIONS at the end.

=============================================================== ===== =============
Read                                                            Reads Bit 1
=============================================================== ===== =============
Bad completion at P - 1, held tag 0, 6, 11 or 15, two bad tags  8     1
Bad completion at P - 2 and at P, the same held tags            8     1
Bad completion at P - 1 on the one free tag, 15 held            1     1
Last slot freed at P - 1 (C + 1), tag 3, 9 or 14                3     1
Last slot freed at P - 2 (C + 2), tag 3, 9 or 14                3     0
Last of two freed at P - 1 and at P - 2, the other at P - 4     2     1 and 0
First slot loaded at P - 1 (L + 1), three times                 3     0
First slot loaded at P - 2 (L + 2), three times                 3     1
Either allowed edge (see below)                                 5     1, 1, 0, 0, 1
=============================================================== ===== =============

The last group does not hold the read to the race write's offset. It has
bad completions at W + 2 and W + 3, the last slot freed at W + 3 and at
W + 1, and the first slot loaded at W + 3 and at W + 1. Each event is
placed so that a read at W + 3 and one at W + 4 give the same value, and
``check_status`` accepts either edge, as the specification leaves it free.

The planned values are those of the reference model (``model/cgp_model.py``,
``status()``) at the same edges, and the patched ``tests/test_model.py``
checks the model at exactly these edges: L + 1 and L + 2 of a load, C, C + 1
and C + 2 of the last completion, and every edge around bad completions
beside a held slot. The model itself is not run inside the tracker run,
because the sign-off bench is one simulation per run and the directed
STATUS tests have no generated expectation file, so at run time each read
is compared with the bench's record of the slots.

2. Runs
-------

Run ``pr1`` built the patched bench by hand and ran ``+test=tracker`` at both
core periods, then once on a copy of the RTL with the fault put in by hand.
The first build mispredicted W by up to three edges, because the simulator
took ``$realtime`` inside a cast as whole nanoseconds, so the time is now
read into a real variable first. The fault then failed the ten reads that follow a bad
completion by one edge, and nothing else:

.. code-block:: text

   CHECK time 8885000: bad completion at P - 1, tag 0 held, event at W + 2: STATUS reads
     00000000, access after edge 10201 up to 10213, first wait state ends after 10203;
     bits 1 and 0 expected 10 at edge 10206
   BENCH FAIL bad completion at P - 1, tag 0 held, event at W + 2: ... (10 errors)

Run ``fl15`` was ``make eco13-faults`` on the committed patches. Run ``f13``
was ``signoff run signoff/cgp_eco13.toml --only
lock,design,bench,gatesim,coverage,mutants --record`` and ``f20`` the same
with ``signoff/cgp_g125.toml``, each with its own ``--out``. Both printed
SIGNOFF PARTIAL with every group that ran passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  bench        16 of 16 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 454 s
   PASS  mutants      2 of 2 items passed, 656 s
   SIGNOFF PARTIAL cgp-eco13 (not signed off): 6 passed; not applicable: record; ...

The ``gatesim`` group ran the 12 runs, the placed reads among them, on the
synthesized netlist and on the routed netlist of each release, from three
random starts and from all ones. ``--record`` wrote the three bench figures
of each configuration, and ``runs/signoff.csv`` did not change. ``make eco13-test`` and ``make
g125-test`` passed the model tests, the 12 runs (2.34 s in all on the RTL of
1.3, the tracker run 0.38 s), the four-state smoke run and the wrap tests.

The table compares the bench before and after. The figures before come
from ``runs/r13_metal.rst`` and from the tracker log of the last ``make
g125-function`` before the change, in the working build.

======================================== ============== ==============
Figure                                   Before         After
======================================== ============== ==============
STATUS reads in the tracker run, 1.3     185            221
STATUS reads in the tracker run, 2.0     176            212
Reads placed on an edge                  0              36
Faults of the change that fail           7 of 9         8 of 9
Lines, branches covered (f13, f20)       99.2%, 98.6%   99.2%, 98.6%
Mutants caught, all and control          29/30, 19/20   29/30, 19/20
Bench runs passing, RTL of 1.3           12 of 12       12 of 12
======================================== ============== ==============

The two survivors of both function runs are mutants 15 and 111, the same as
before (``runs/r08_mutants.rst``, ``runs/r11_eco.rst`` section 7), so no
new survivor needed a test.

CI (``.ci/run`` on a clean clone of ``5e1d665`` with an empty ``build/``
and HOME) passed in 18 min 15 s, with the function groups of all five
configurations and the new slot tests. A later commit (``40265b6``) adds one
comment to ``eco/test_13_placed.patch`` and no code, and ``make eco13-test``
passed on it.

3. Faults
---------

``make eco13-faults`` (``fl15``) ran the nine faults of ``eco/faults.py``
on the committed patches in 67 minutes and exited 0 with the line ``9
faults, 0 missed or not run``. The unfaulted copy passed first.

============================================ ============================== ==============================
Fault                                        Before (R13)                   ``fl15``
============================================ ============================== ==============================
slot 15, slot 0 or slot 7 left out of the OR fails the STATUS tests         fails ``tracker`` (slot 0 also
                                                                            four replays)
bit taken combinationally, one edge early    fails the STATUS tests         fails ``tracker``
one edge late                                fails registers, resets, the   the same
                                             STATUS tests and five replays
bad completion clears the bit                passes (listed miss)           fails ``tracker``, 10 placed
                                                                            reads
bit in STATUS bit 2                          fails all 13 runs              fails all 12 runs
REVISION 0x12                                fails smoke, registers, resets the same
reset value 1                                passes (listed miss)           passes, the argued survivor
============================================ ============================== ==============================

The bad-completion fault failed exactly the nine reads with a bad completion
at P - 1 and the read with bad completions before either allowed edge. The
reads with a bad completion at P - 2 or at P passed, as they must, because
the fault clears the bit for one edge only.

4. What was not checked
-----------------------

The placed reads are compared at run time with the bench's record of the
slots, not with a run of the reference model on the same stimulus. The
fault that resets the bit to 1 stays the argued survivor, since no read
can be performed before the first edge after the core reset clears it. The
placed reads are checked only at the race write's offset of three, the one
that zero-delay simulation gives, and at the pair of allowed edges. The
layout groups were not run again, because no layout input changed, and the
verdicts of ``cln8`` stand for every release.
