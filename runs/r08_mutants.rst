R08 Counter wrap test and the surviving mutants
===============================================

The mutant campaign of sign-off run ``full4`` left two mutants alive. Mutant
15 inverts bit 4 of the tag that ``cgp_key`` returns (``rtl/cgp_pkg.sv``
line 97, ``u_context.key[4]``). Mutant 110 holds bit 27 of UPDATES_WRITTEN
at 0 (``rtl/cgp_regs.sv`` line 221, ``u_regs.counter[123]``). No test reached
a counter wrap either, although the interface specification defines one. This
run adds a wrap test that kills mutant 110 and explains why no stimulus at the
ports can kill mutant 15.

1. Wrap test
------------

The main testbench cannot reach bit 27. It has the twelve runs that sign-off
allows, it may not reach inside the block, and a counter can only be cleared
over AHB. UPDATES_WRITTEN counts at most one a cycle, so 2^27 updates take at
least 117 ms of simulated time. The Verilator runs of run W1 simulated 57 to
96 us a second, which gives 1,200 to 2,000 s for one run against the 40 s of
all twelve.

``tb/cgp_wrap_tb.sv`` is a separate testbench. It replays a case in the
format of ``tests/cases`` and forces all 15 counters, as one vector, to their
start values at cycle 4, while the block is idle. It reads them back over AHB
and then drives the traffic. At the end it reads every counter again and
compares it with ``Model.register()``, which adds the start value to the
model's count modulo 2^32. It also watches the counter flip-flops and checks
that each one wraps as often as the model says (once or never).

``tests/wrap/run_wrap.py`` builds the cases ``slow``, ``random1`` and
``review`` from ``tests/gen_cases.py`` with seed 1 and moves them 400 cycles
later, so that the read-back ends before the first event. Their counts
therefore differ from the committed case files. The script takes each
counter's increments per edge from the model and puts the wrap on the first
edge of two or more counts, in the middle of that step, or on the first count
of a counter that only counts one at a time. A counter that never counts is
left between 0xFFFF_FFF0 and 0xFFFF_FFFE. It runs the three cases in Verilator
and in the simulator named by ``SIMULATOR``. ``make test`` runs it after the
main testbench, or on its own:

.. code-block:: text

   SIMULATOR="<simulator command>" python3 tests/wrap/run_wrap.py

2. Results
----------

Run W1 is the wrap test on ``rtl/`` at commit ``861fcb8``. The table below
lists its runs.

==========  =========  ======  ================  ===================================
Simulator   Case       Result  Counters wrapped  Largest step across 0
==========  =========  ======  ================  ===================================
Verilator   slow       pass    10                PREFETCH_CANDIDATES +4
Verilator   random1    pass    10                PREFETCH_CANDIDATES +2
Verilator   review     pass    10                PREFETCH_DROPPED +3
simulator   slow       pass    10                PREFETCH_CANDIDATES +4
simulator   random1    pass    10                PREFETCH_CANDIDATES +2
simulator   review     pass    10                PREFETCH_DROPPED +3
==========  =========  ======  ================  ===================================

Both simulators print the same wrap lines. These are from ``slow``:

.. code-block:: text

   wrap UPDATES_WRITTEN ffffffff -> 00000000 at cycle 718
   wrap PREFETCH_CANDIDATES fffffffe -> 00000002 at cycle 1004
   wrap PREFETCH_DROPPED ffffffff -> 00000002 at cycle 1041
   counter UPDATES_WRITTEN preset ffffffff final 0000000f model 0000000f wraps 1
   WRAP PASS slow

13 of the 15 counters wrap in at least one case. UPDATES_DROPPED_FULL and
BAD_COMPLETIONS never count in these cases, so they are only loaded and read
back.

3. Bad inputs
-------------

``tests/wrap/mutants.py`` copies ``rtl/`` under ``build/wrap/mutants``,
edits ``cgp_regs.sv`` and runs the wrap test on each copy. Mutant 110 is
written as a stuck-at on the register output, seen by the adder and by the
read mux. The second mutant saturates every counter at 0xFFFF_FFFF, so its
preload reads back correctly and only the checks after the wrap can fail. The
script is run by hand, not in CI. The table below gives its results.

============================  ===========  ==================================================
Input                         Runs failed  First check that fails
============================  ===========  ==================================================
``rtl/``                      0 of 6       none
Mutant 110                    6 of 6       UPDATES_WRITTEN reads f7ffffff after the preload
Saturating counters           6 of 6       EVENTS reads ffffffff after the traffic
============================  ===========  ==================================================

Mutant 110 also fails the final value (``f000000f`` for ``0000000f`` in
``slow``) and the wrap count. The other checks of the testbench were each made
to fail once on an edited stimulus or expected file in ``build/wrap``. These
were a read-back that overlaps the first event, an increment pending at the
preload, a case that ends before its stimulus is consumed, a missing file, an
unknown record, an unclosed stimulus and a CTRL value other than the reset
value. The script's own checks failed on a run without ``SIMULATOR``, on a
time-out and on start values that do not reach the wrap. With the model's
register read without its 32-bit mask, the new model test fails.

4. Mutant 15
------------

Mutant 15 cannot be told apart at the ports. The inverted bit lies in the one
call of ``cgp_key``, in ``cgp_context``, after the fold of the tag, so every
tag that the block computes is the original XOR 0x000010. Bank and set are
unchanged. The tag is carried and used at the places below.

================================================  ============================================
Place                                             Use of the tag
================================================  ============================================
``cgp_context`` key register ``lookup_tag``       loaded from ``key.tag``
``cgp_table`` ``stage2``, ``stage3``              carried with the lookup
``cgp_table`` line 345, ``way_match``             equal to a read entry's tag, with conf not 0
``cgp_table`` line 319, ``source_match``          equal to a pending update's tag
``cgp_table`` line 376, ``alloc_match``           equal to another thread's open context's tag
``cgp_table`` ``result_tag``                      passed to the collector
``cgp_collector`` ``result``, ``alloc_tag``       held per thread, returned for line 376
``cgp_collector`` ``update_entry``                written as the entry's tag
``cgp_table`` queue, ``written``, macros 127:104  held until written and read again
================================================  ============================================

Every tag in the block is therefore a key tag or a copy of one. The reset
sweep writes tag 0, but only with conf 0, and line 345 ignores an entry with
conf 0. The tag is only ever compared for equality with another such tag, and
inverting bit 4 of both tags never changes whether they are equal. No tag is
compared with a constant, used as an address, counted, added or ordered, and
none reaches an output port or a register of the map. By induction over the
edges from the core reset, the mutant holds the same state apart from bit 4 of
every valid tag copy, so every match, hit, way choice and update is the same,
and so is every port value. Two contexts alias in the mutant exactly when they
alias in the original, which is why the single-bit alias pairs of the
``table`` case passed on it in ``full4``.

The argument covers the RTL, where ``scan_out`` is tied to 0. In the netlist,
a scan unload would show the inverted bit in the tag flip-flops, which only a
test of the netlist in shift mode could see. No formal proof of the
equivalence was run.

5. Surviving mutants
--------------------

The table below lists the mutants of ``full4`` with the verdict survived.

======  =======  ====================================================  ======================================
Number  Draw     Change                                                Reason
======  =======  ====================================================  ======================================
15      all      ``cgp_pkg.sv:97``, tag bit 4 inverted                 equivalent at the ports (section 4)
110     control  ``cgp_regs.sv:221``, UPDATES_WRITTEN bit 27 at 0      out of reach of the sign-off
                                                                       testbench (section 1), killed by
                                                                       the wrap test
======  =======  ====================================================  ======================================

Mutants 97 and 98 carry the campaign's own verdict, equivalent, and were not
looked at here.

6. Not checked
--------------

The campaign of sign-off runs each mutant against the twelve runs of the main
testbench only, as its results list, so the next sign-off will again report
mutant 110 as survived. The counters are forced in
an idle cycle, so a wrap that meets a counter write at the same edge is not
tested. Only final values and wrap counts are compared, not the count of each
cycle, and the L2 request stream is left to the main testbench (a completion
delay one cycle longer still passes ``review``). The main testbench was not
rerun for this record, and sign-off was not run.
