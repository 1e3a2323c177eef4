=============================
Roseg-CGP block specification
=============================

1 Design
========

Roseg-CGP is the call-graph instruction prefetcher of an eight-thread server
core. It follows each thread's calls and returns, learns which instruction
lines miss after a function is entered from a given call site, and on the next
entry into that context issues those lines to the L2 ahead of demand. Demand
misses from the instruction cache pass through the same L2 request port and
always take priority over prefetches.

The block is one flat level named ``cgp``, written in SystemVerilog and closed
on ASAP7 at 1.15 GHz (SS, 0.63 V, 100 C, 5% OCV). It holds about 80,000 placed
cells and 36 SRAM macros: 32 ``fakeram_256x64`` for the call-graph table and 4
``fakeram7_256x34`` for the request filter. The table was first planned on
256x128 macros, which the current memory release withdraws. It is rebanked on
pairs of 256x64 macros with the same latency, as described in the note on the
rebanked table.

Release 2.0 is a 1.25 GHz grade of release 1.3. Its core clock has a period
of 0.8 ns at the same corner and uncertainties, and its ports, registers and
behaviour at every port are those of release 1.3, cycle for cycle. It keeps
the outline, pin shapes, pin order and macro set, so that it takes the same
place on the chip. Section 12 gives the budgets of both grades.

Release 2.1 is the low-power revision of the 1.25 GHz grade. Each table
bank-way pair and each filter macro takes its clock through a clock gate of
its own, so that a macro is clocked only in the cycles that access it. The
behaviour at every port, cycle for cycle, and the register map stay those of
release 2.0, the ID reads revision 0x21, and the block takes the slot of
release 2.0. Section 10.1 gives its power plan.

Release 2.3 is release 2.1 with the register block's crossing mended. The
request fields take the write data at the first edge of the data phase and
hold through a fabric reset, a write's request is raised only once the
fabric reset synchronizer shows that this edge sampled ``hresetn`` high, and
no access is performed while the core reset is high (sections 6 and 8.1).
The ID reads revision 0x23. Release 2.3 serves both bins: it is signed off
at the 1.15 GHz limits in the slot of release 1.3, and at the limits of the
low-power 1.25 GHz grade. The releases before it keep the defects listed in
the release notes.

The port signals and the register map are given in the interface
specification.

2 Units
=======

The block contains the units below. Each unit is one module. SRAMs, clock
gates and synchronizers sit behind the wrappers ``cgp_sram_256x64``,
``cgp_sram_256x34``, ``cgp_clock_gate``, ``cgp_sync`` and ``cgp_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Module
     - Contents
   * - Event input
     - ``cgp_event_in``
     - Two-entry skid buffer on the event port, event register, thread decode
   * - Miss input
     - ``cgp_miss_in``
     - Two-entry skid buffer on the miss port, two pipeline registers toward
       the collectors
   * - Call-site stacks
     - ``cgp_stack`` (8)
     - ``STACK_DEPTH`` entries of {call site, caller's function entry},
       pointer, count, current function entry, four checkpoints
   * - Context key
     - ``cgp_context``
     - Selects the thread, hashes the new context into bank, set and tag,
       context numbers, key register
   * - Miss collector
     - ``cgp_collector``
     - Per thread, the open context, its lookup result and up to six deltas
   * - Call-graph table
     - ``cgp_table``
     - 4 banks x 4 ways x 256 sets on 32 macros, bank arbitration, bank mux,
       tag compare, update queue, pending-update and open-context compare,
       reset sweep
   * - Burst generator
     - ``cgp_burst``
     - Four-entry hit queue, expands a hit into up to six line addresses
   * - Request filter
     - ``cgp_filter``
     - 1,024 direct-mapped entries of recent requests on four macros, up to
       four probes a cycle, four-entry insert buffer
   * - Request arbiter
     - ``cgp_arbiter``
     - Demand before prefetch, 16-entry prefetch queue, 16-slot outstanding
       tracker, two-entry L2 output buffer
   * - Register block
     - ``cgp_regs``
     - AHB-Lite slave on ``hclk``, request/acknowledge crossing,
       configuration and counters on ``clk``

The sizing parameter is ``STACK_DEPTH``, 16 by default with a legal range of 4
to 20. It is a package constant and is never overridden from outside.

3 Operation
===========

3.1 Contexts
------------

A context of a thread is the stretch of execution from one call or return of
that thread to the next. It is named by its key, a hash of the current
function entry, the call site and whether it was entered by a call or a
return. Every call and every return that does not underflow ends the thread's
open context and starts a new one, which is looked up in the table.

A call pushes {call site, current function entry} on the thread's stack and
makes the target the current function entry. A return pops the top entry and
makes its caller's entry current again, so the key of a return context uses the
popped call site. A flush restores the stack from a checkpoint and ends the
open context without starting a new one.

3.2 Learning
------------

While a context is open, the thread's instruction-cache misses are recorded
as signed 16-bit line offsets (deltas) from the current function entry. When
the context ends by a call or a return, its deltas are written back to the
table as one update, into the way that its own lookup found or chose. A
context that has not received its lookup result when it ends writes nothing.

3.3 Prefetching
---------------

A lookup that hits with enough confidence sends the entry to the burst
generator, which adds each delta to the function entry's line. The lines are
screened by the request filter, which remembers recent requests, and the
survivors join the arbiter's prefetch queue. The arbiter loads one request a
cycle into the L2 output buffer, demand misses first, and gives each request a
tag from its 16-slot tracker. The L2 returns each tag once on completion.

3.4 Data formats
----------------

A line address has 42 bits and holds address bits 47:6. Function entries and
call sites are 48-bit byte addresses.

A table entry has 128 bits, listed from the most significant field. Bits
127:64 are held in the high macro of a bank-way and bits 63:0 in the low
macro. An entry with confidence 0 is empty.

========================== ======== ==============================================
Field                      Bits     Meaning
========================== ======== ==============================================
``tag``                    127:104  Partial tag of the key
``conf``                   103:102  Confidence, 0 empty, 1 to 3 in use
``dvalid``                 101:96   Valid bits of delta 5 down to delta 0
``delta5`` to ``delta0``   95:0     Signed 16-bit line offsets, delta 0 lowest
========================== ======== ==============================================

A delta is the difference between the miss line and the line of the function
entry (``fe[47:6]``), taken as integers without wrap-around. A miss whose
difference lies outside -32,768 to 32,767 is not recorded. A prefetch line is
``fe[47:6] + delta`` with the delta sign-extended, modulo 2^42.

The key of a context with function entry ``fe`` and call site ``site`` is
computed as follows, where ``rotl`` rotates a 48-bit value left and the shift
of ``fe`` fills zeros.

.. code-block:: text

   x    = (fe >> 4) ^ rotl(site, 13) ^ (return ? 48'hA5A5_A5A5_A5A5 : 0)
   bank = x[1:0]
   set  = x[9:2]
   tag  = x[33:10] ^ {10'b0, x[47:34]}

For a call, ``fe`` is the target and ``site`` the PC of the call. For a
return, both come from the popped stack entry.

A filter entry has 34 bits: a valid bit (bit 33), a spare bit written 0 (bit
32) and a 32-bit tag equal to ``line[41:10]``. The line's bits 1:0 select the
filter macro and bits 9:2 the address within it.

4 Pipeline and latency
======================

4.1 Edge table
--------------

Edges are counted from edge 0, the rising edge of ``clk`` at which
``ev_valid`` and ``ev_ready`` are both high. The table below lists the register
written at each edge for a call or return that hits, and the work done in the
cycle before that edge.

===== ============================================ ==========================================================
Edge  Register written                             Work before the edge
===== ============================================ ==========================================================
0     Event register                               Port input delay
1     Key register, stack state, context number    Stack push or pop, current entry, key hash
2     Macro address latch (8 macros of one bank)   Bank arbitration, address mux, wire to the bank's macros
3     Read data register (4 ways x 128 bits)       Macro read, wire, bank mux within each way
4     Hit register                                 Tag compares, pending-update and open-context compare, way select, hit qualification
5     Filter address latch, line registers         Hit queue entry, delta adds, filter macro select
6     L2 output buffer                             Filter read and compare, arbitration, tag choice
===== ============================================ ==========================================================

The skid buffer is transparent when empty, so an accepted event is in the
event register during cycle 0. The pipeline never stalls outside reset.

4.2 Latency
-----------

The latency of a call or return is the number of edges from edge 0 to the
edge that first loads one of its prefetch requests into the L2 output buffer.
It must be at most 9 cycles without contention, and the nominal pipeline takes
6. The request's ``l2_valid`` is first high in cycle 6, so a testbench that
samples the port sees it at edge 7. The testbench therefore measures the
latency as the edge at which it first samples ``l2_valid`` and ``l2_prefetch``
high for the burst, less the accept edge, less 1.

Without contention means all of the following:

* no other event, miss, update or request is in flight, and the hit queue,
  the prefetch queue and the miss skid buffer are empty;
* ``l2_ready`` is high, the output buffer has room and a tracker slot is free;
* the burst's lines up to and including its first surviving line lie in
  distinct filter macros.

Under these conditions the latency is exactly 6, because the filter probes up
to four lines a cycle and the first survivor is in the first group. A burst
whose first four lines are all screened reaches its fifth line in the next
cycle (latency 7), and its fifth line necessarily shares a macro with one of
the first four, which the definition counts as contention. The three cycles
between the nominal 6 and the bound of 9 are kept for a repeater stage that a
placed timing report may call for and for bursts that do contend.

4.3 Throughput
--------------

The table performs one lookup and one update per cycle when they address
different banks. The arbiter loads one request per cycle. A request accepted
by the L2 at edge A and completed at edge A + d holds its tag for d + 2
cycles, because it was loaded at edge A - 1 and its slot can be given to a new
request from the edge after the completion. With 16 tags the block sustains
one request per cycle when d is at most 14, that is, when ``l2_done_valid`` is
driven within 14 cycles after the cycle in which the request was accepted. With
completions driven 16 cycles after acceptance, the rate falls to 16/18, or
0.889 requests per cycle.

The update queue is served in order, and a lookup always takes its bank. With
an update arriving every cycle and lookups spread over the four banks, the head
is blocked in about one cycle of four, so about a quarter of the updates are
dropped and counted. This loss is accepted.

5 Unit rules
============

The rules in this section are cycle-exact where the reference model and the
testbench depend on them. Edge numbers are relative to the accept edge of the
event concerned unless stated otherwise.

5.1 Stacks and checkpoints
--------------------------

Each thread has a stack of ``STACK_DEPTH`` entries of {call site, caller's
function entry}, a count, a current function entry and a flag that says
whether the current entry is known. The stack state changes at edge 1.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Effect on the thread
   * - Call
     - Pushes {``ev_pc``, current entry}. The current entry becomes
       ``ev_target`` and is known. If the current entry was unknown, 0 is
       pushed as the caller's entry.
   * - Call, stack full
     - The oldest entry is overwritten (the stack is circular), the count
       stays at ``STACK_DEPTH`` and STACK_OVERFLOWS counts one.
   * - Return
     - Pops the top entry. The popped caller's entry becomes current and is
       known.
   * - Return, stack empty
     - The current entry becomes unknown, no lookup is made and
       STACK_UNDERFLOWS counts one.
   * - Flush
     - Restores slot ``ev_ckpt_id``. No lookup is made.
   * - Reserved kind
     - No effect on any thread. The event is counted in EVENTS only.

A checkpoint holds the pointer, the count, the top entry, the current entry and
its known flag. When ``ev_ckpt_save`` is set on a call or a return, the state
after that event's push or pop is saved in slot ``ev_ckpt_id`` and the slot is
marked valid. The flag is ignored on a flush and on a reserved event.

A flush restores the pointer, the count, the current entry and its flag, and
writes the saved top entry back below the pointer when the saved count is not
zero. Entries below the top are not restored, so a wrong path that popped two
entries and pushed one leaves a wrong entry under the restored top. A flush
that names a slot never saved since reset, or one saved while the current
entry was unknown, leaves an empty stack with the current entry unknown and
the pointer unchanged.

A mispredicted indirect call is corrected by the branch unit with a flush to a
checkpoint saved before the call, followed by the call again with the right
target. The block has no other correction mechanism.

5.2 Context numbers
-------------------

Each thread has a 2-bit context number that every call, return and flush of
the thread increments at edge 1. A lookup carries the number of the context it
starts. A lookup result reaches the hit register three edges after the key
register, and a thread can advance its number at most three times in that
interval, so two bits cannot alias.

A lookup is made for a call and for a return that does not underflow, unless
the reset sweep is running in cycle 0 of the event. A context begun without a
lookup can never receive a result.

5.3 Collector
-------------

At edge 1 of a call, return or flush of thread t, the open context of t ends
and a new one starts with no deltas and no result. The new context collects
misses after a call and after a return that did not underflow. It collects
nothing after a flush or an underflow, until the next call or return.

The result of the lookup started by an event accepted at edge j is taken when
the thread's next call, return or flush is accepted at an edge k of j + 4 or
later and the context number still matches. If k is exactly j + 4, the result
is taken from the hit register at the same edge at which the context ends.

A context that ends by a call or a return produces an update as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition at the end
     - Outcome
   * - No lookup result, and the context was collecting
     - No update, UPDATES_DROPPED_STALE counts one
   * - No lookup result, not collecting
     - No update, nothing counted
   * - Result held, no delta collected or ``learn_enable`` clear
     - No update, nothing counted
   * - Result held and at least one delta
     - Update to the result's bank, set and way

The update entry carries the key's tag, the collected deltas and their valid
bits (replacing the old ones), and a confidence of min(conf + 1, 3) after a hit
or 1 after a miss. The collector loads the update into its output register at
the end edge (edge 1 of the ending event) and the table's update queue takes
it at the next edge. A context that ends by a flush writes no update and counts
nothing.

A miss accepted at the miss port at edge m reaches the collector at edge
m + 3, into the context open then, which is the context of the thread's latest
event accepted at or before edge m + 2. It is recorded when the context is
collecting, fewer than six deltas are held, its delta fits in 16 bits and it
equals no delta already held. Deltas fill slots 0 to 5 in order.

Each thread exports its open context to the table while it is collecting and
holds a result, hit or miss, as {bank, set, tag, way}.

5.4 Table
---------

Bank-way (b, w) is two ``cgp_sram_256x64`` instances, ``u_bank{b}_way{w}_low``
and ``u_bank{b}_way{w}_high``. A lookup whose key register is written at edge
1 latches the address of all eight macros of its bank at edge 2, registers the
four ways' muxed data at edge 3 and writes the hit register at edge 4.

In cycle 3 a lookup compares its bank, set and tag with the pending updates,
which are the updates that its read data cannot contain:

* the update in the collector's output register, from a context that ended at
  edge 3, unless the queue holds four entries before edge 4 and so drops it;
* the entries of the update queue;
* the update written at edge 3.

No update of the lookup's bank can be written at edge 2, because the lookup
holds the bank then. The outcome is decided in the order below.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Order
     - Match
     - Outcome
   * - 1
     - A pending update with the same bank, set and tag
     - Hit. Way and entry come from the newest such update.
   * - 2
     - A way with a non-zero confidence and an equal tag
     - Hit. The lowest such way gives the way and the entry.
   * - 3
     - An open context of another thread with the same bank, set and tag
     - Miss for the burst generator. The way is that context's way.
   * - 4
     - None
     - Miss. The victim is the lowest way with confidence 0, else the lowest
       way with the lowest confidence.

These rules keep every reference to one key, whether pending, open or in the
table, on a single way. Two lookups of one key in consecutive cycles read the
same data, because no write can reach the bank between two lookup latches, and
so reach the same way.

A hit goes to the burst generator when its confidence is at least
``CTRL.threshold``, ``CTRL.prefetch_enable`` is set and the bit of its thread
in ``CTRL.thread_prefetch_enable`` is set. The three are taken from the values
held in cycle 3 and stored in the hit register at edge 4, so a CTRL write
performed at edge 4 applies from the next hit on. LOOKUPS counts every lookup
and HITS every hit of order 1 or 2, whatever its confidence and whether or not
its thread is enabled.

The update queue holds four entries in arrival order. Its head is written to
both macros of its bank-way at an edge at which no lookup latches that bank.
An update that arrives while four entries are held before the edge is dropped
and counted in UPDATES_DROPPED_FULL, even if the head leaves at that edge.
UPDATES_WRITTEN counts one for each entry written.

After a core reset the table and the filter are cleared by a sweep that writes
zero to one address of all 36 macros per cycle, 256 cycles in all, starting at
the first edge after the reset. ``STATUS.sweep`` reads 1 while it runs. No
lookup and no update is made during the sweep.

5.5 Burst generator
-------------------

A qualifying hit in the hit register during cycle 4 enters the burst
generator at edge 5. If the hit queue is empty, up to four of its lines are
latched by the filter at edge 5 and the entry is queued only if lines remain.
Otherwise it joins the queue, or is dropped and counted in HITS_DROPPED when
four entries are held before the edge. A prefetch backlog never lowers
``ev_ready``. Entries already queued are expanded even if ``prefetch_enable``
or their thread's bit of ``thread_prefetch_enable`` is cleared.

In each cycle the head entry issues up to four of its remaining valid lines,
in delta order, and stops before the first line whose filter macro is already
used in that cycle. The entry leaves when its last line is issued, and the
next entry starts in the next cycle. PREFETCH_CANDIDATES counts each line
probed.

5.6 Filter
----------

Filter macro m (``u_macro0`` to ``u_macro3``) holds the lines whose bits 1:0
equal m. A probe latches its address at edge 5 and is compared in cycle 5. A
line is screened if the stored entry is valid with an equal tag, or if the line
equals one in the insert buffer, and PREFETCH_FILTERED counts each screened
line. Surviving lines pass to the arbiter in line order during cycle 5.

Every request loaded into the L2 output buffer, demand or prefetch, is pushed
into the four-entry insert buffer at the load edge. For each macro the oldest
buffered insert is written at an edge at which no probe latches that macro,
and several macros can be written at one edge. An insert that finds four
entries held before the edge is dropped, and inserts are dropped during the
sweep. The filter is only a hint, so a lost insert can at most let a line be
requested twice.

5.7 Arbiter
-----------

At most one request is loaded into the output buffer per edge. It is loaded
when the buffer held fewer than two entries before the edge and a tracker slot
was free before the edge. ``l2_ready`` never takes part in this decision. The
request is chosen as follows:

1. a demand miss from the miss skid buffer;
2. otherwise the head of the prefetch queue;
3. otherwise the first surviving filter candidate of the cycle.

Candidates that are not loaded join the prefetch queue in line order. Free
space in the 16-entry queue is counted before the edge, so the head that leaves
at that edge does not make room. Candidates that do not fit are dropped from
the last in line order, and PREFETCH_DROPPED counts each one.

A loaded request takes the lowest tag that was free before the edge, and
DEMAND_REQUESTS or PREFETCH_REQUESTS counts it. A tag freed by a completion at
that edge is free from the next edge on, because the completion input arrives
late in the cycle and must not steer the load. An output buffer entry leaves at
an edge at which ``l2_valid`` and ``l2_ready`` are both high.

A tracker slot is outstanding from the edge that loads its request until the
edge that samples ``l2_done_valid`` with its tag. A completion whose tag is not
outstanding before that edge is ignored and counted in BAD_COMPLETIONS.

5.8 Miss input
--------------

The miss skid buffer feeds the arbiter's demand input, which stalls while the
output buffer is full or no tag is free. A miss accepted at edge m can be
loaded into the output buffer at edge m + 1 at the earliest. Every accepted
miss also enters the pipeline toward the collectors, whether or not the skid
buffer holds it back. Demand misses are never screened by the filter.

6 Clocks and crossings
======================

The block has two asynchronous clocks. Both run at 10 ns in the shift mode.

======== ========== =================== ============= ================== =================
Clock    Port       Functional period   Shift period  Setup uncertainty  Hold uncertainty
======== ========== =================== ============= ================== =================
Core     ``clk``    0.869565 ns         10 ns         26 ps              8 ps
Fabric   ``hclk``   2 ns                10 ns         60 ps              8 ps
======== ========== =================== ============= ================== =================

Only the register block and the core's reset state cross between the clocks.
Every single-bit crossing passes a two-flop ``cgp_sync`` without reset, so each
side sees the other's true level as soon as its own reset ends.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Signal
     - Direction
     - Rule
   * - ``req``
     - hclk to clk
     - Flop with reset on the fabric side, two-flop synchronizer
   * - ``ack``
     - clk to hclk
     - Flop with reset on the core side, two-flop synchronizer
   * - ``core_reset``
     - clk to hclk
     - Two-flop synchronizer, gives ``core_reset_h``
   * - Request address, write flag, write data
     - hclk to clk
     - Registers without reset. The address and write flag are loaded at the
       edge that takes an access in its address phase, and the write data at
       the next edge, the first of the data phase. None is loaded while
       ``fabric_reset`` is high, and all hold until the next access is taken.
       A write's ``req`` rises two edges after its data is loaded at the
       earliest, and only if the fabric reset synchronizer's sample taken
       at that load edge shows ``hresetn`` high.
   * - Read data
     - clk to hclk
     - Register without reset, loaded at the edge at which the core performs
       the access. No access is performed while ``core_reset`` is high.

The held fields are sampled at least two destination edges after they are
loaded. Their paths are constrained to one core period (869 ps) without clock
latency, which keeps their skew well inside that interval.

The fields are loaded before the edge at which ``req`` rises, and the
core side samples them at most three core cycles later (2.61 ns plus the
synchronizer aperture). The fabric side takes the next access, and loads the
fields again, no sooner than three hclk cycles (6 ns) after ``req`` rose,
because it waits for ``ack``. When a fabric reset cuts the request short, the
fields are not loaded while ``fabric_reset`` is high, which lasts at least
three hclk edges, so the next load comes at least four hclk cycles (8 ns)
after ``req`` rose. The core therefore never reads a half-loaded request. The
margin depends on the clock ratio and must be checked again if either clock
changes.

7 Modes and scan
================

The block has two modes, ``func`` and ``shift``. Scan is full and mux-D, with
16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` under ``scan_en``. Chain
15 holds every ``hclk`` flip-flop and chains 0 to 14 the ``clk`` flip-flops,
so no chain crosses a clock. In release 1.0 chains 0 to 14 are balanced to
within one flip-flop (1,587 or 1,588). Release 1.1 adds its eight new ``clk``
registers to chain 0 as one segment beside them (1,595) and its eight ``hclk``
registers to chain 15 (63), so its shift takes 1,595 cycles. Synchronizer
flip-flops are on the chains. Every clock gate takes ``scan_en`` on its test
enable. The SRAM macros are not on the chains. The scan ports exist in the RTL
(``scan_out`` tied to 0) and are stitched by the flow.

With about 24,600 flip-flops (section 12.2), chains 0 to 14 hold about 1,640
flip-flops each, and one load takes about 16.4 us at 100 MHz. Chain 15 holds
about 60.

8 Resets
========

8.1 Reset of each domain
------------------------

Each reset (``rst_n`` for ``clk``, ``hresetn`` for ``hclk``, both active low)
is asynchronous at its port and passes a ``cgp_reset_sync`` in its own domain.
Flip-flops are reset synchronously, and none has an asynchronous reset. The
synchronizer is two flip-flops whose first stage feeds only the second, so
that it is a plain synchronizer. Its second stage gives ``reset_early``, and a
third flip-flop gives ``core_reset`` or ``fabric_reset``. If the port is first
sampled low at edge e, ``reset_early`` is high from edge e + 1, the reset is
high from edge e + 2 and the flip-flops are cleared at edge e + 3. Release
takes the same three edges. Every
flip-flop that a reset must clear sits on an ungated clock. Flip-flops behind
clock gates hold data only, and their valid bits are reset.

A core reset alone does the following:

* clears every control flip-flop of the ``clk`` domain, including the stacks'
  pointers, the checkpoints' valid bits, the contexts, the queues, the tracker,
  the output buffer, the counters and CTRL;
* leaves the macros' contents to the sweep that follows the reset;
* drops every outstanding request, since the L2 shares ``rst_n`` and returns
  no completion for them;
* ignores ``l2_done_valid`` while the reset is high;
* performs no register access while ``core_reset`` is high, so the read data
  register keeps the value of a read performed before the reset;
* makes the register block answer ERROR while ``core_reset_h`` is set, while
  the ``hclk`` side keeps running.

A fabric reset alone returns the AHB side to idle with ``hreadyout`` high,
``hresp`` low and ``req`` low, and leaves the core running. A register access
whose request had already been raised is still performed by the core, in full
and with its own address and data, which the request fields hold through the
reset (section 6). A write that had not raised its request when the reset
acted is not performed. The fabric side starts no new request until it sees
``ack`` low.

A master that is reset with the fabric can drive other data on ``hwdata`` as
soon as ``hresetn`` falls, before the block has sampled it. A write whose
first data-phase edge samples ``hresetn`` low is therefore never performed.
Its data is loaded at that edge, which is edge e of the synchronizer, and
the fabric side raises a write's ``req`` no sooner than edge e + 2, where
``reset_early`` shows that sample. If the sample was low, ``req`` stays low
and the fabric reset clears the access at edge e + 3. A fall that the first
data-phase edge samples high comes after the data was taken, so the write
then proceeds with its own data and is performed if its ``req`` rises.

8.2 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Port
     - Behaviour around a reset
   * - Event, miss
     - ``ev_ready`` and ``miss_ready`` load 0 at edge e + 2 and stay low until
       edge r + 3, where r is the first edge that samples ``rst_n`` high. The
       first transfer can be accepted at edge r + 4. A transfer accepted at
       edge e + 2 is lost in the reset.
   * - L2
     - ``l2_valid`` loads 0 at edge e + 2, as the ready outputs do, and stays
       low until a request is loaded after the reset. Completions are ignored
       from edge e + 3 to edge r + 2.
   * - AHB during a core reset
     - Every access gets an ERROR response while ``core_reset_h`` is set,
       which lasts two or three hclk cycles beyond the core reset.
   * - AHB during a fabric reset
     - From the third hclk edge after the edge that first samples ``hresetn``
       low until ``hresetn`` rises, ``hreadyout`` is high and ``hresp`` low.
       The fabric must drive no transfer while ``hresetn`` is low. An address
       phase sampled while ``fabric_reset`` is still high, which covers the
       first two or three hclk edges after ``hresetn`` rises, gets an ERROR
       response.

8.3 Minimum reset lengths
-------------------------

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 4 ``hclk`` cycles
for ``hresetn``. The derivation below uses Tc = 0.869565 ns and Th = 2 ns. A
two-flop synchronizer shows a change at its output within 2 destination
periods, plus the aperture w of its first flop, and the logic behind it acts at
the following edge.

A port reset held low for N cycles of its clock is sampled low cleanly at N - 1
edges at least, because an edge that falls in the aperture at either end may
resolve either way. The reset inside the block is therefore high for at least
N - 1 cycles.

The core reset must clear the paths below.

.. list-table::
   :header-rows: 1
   :widths: 40 38 22

   * - Path
     - Requirement
     - Time
   * - Every ``clk`` control flip-flop, the six-stage event pipeline and the
       three-stage miss pipeline
     - One edge with ``core_reset`` high, since all are reset at once
     - 1 Tc
   * - Core reset state seen by the fabric side
     - ``core_reset_h`` high after 2 Th + w, ``req`` dropped at the next hclk
       edge
     - 3 Th + w = 6.0 ns
   * - Dropped ``req`` seen by the core
     - Core request synchronizer low after 2 Tc + w, before ``core_reset`` falls
     - 2 Tc + w = 1.74 ns
   * - ``ack`` cleared
     - One edge with ``core_reset`` high
     - 1 Tc

If ``core_reset`` fell before the dropped ``req`` reached the core, the core
would leave reset with its request synchronizer still high and perform a write
that the fabric side has already answered with ERROR. ``core_reset`` must
therefore stay high for 3 Th + 2 Tc + 2w = 7.74 ns + 2w, which is 8.9 core
cycles. Rounding up and keeping one cycle for the apertures and clock-to-output
delays gives 10 cycles of ``core_reset``, so ``rst_n`` must be low for at least
11 cycles. The specified 16 cycles give 15 cycles (13.0 ns) of ``core_reset``
and leave 4.3 ns of margin. They also cover a start from a random state with
both resets applied together, where the fabric side clears ``req`` within
3 Th = 6 ns of the start and the core's synchronizer follows 2 Tc later.

The fabric reset must clear only the ``hclk`` side, in one edge with
``fabric_reset`` high, so ``hresetn`` must be low for at least 2 cycles. It
needs to clear nothing on the core side. A request that it cuts short is
completed by the core (section 6), and the wait for ``ack`` low keeps the next
request apart. The specified 4 cycles leave two cycles of margin.

9 Floorplan
===========

9.1 Outline
-----------

The block is a 5:1 strip between the instruction cache (north) and the branch
unit (south). Its outline is fixed at RTL freeze from 62% starting
utilization, counting the synthesized cell area and 23,972 um2 of macros. The
frozen netlist has 63,734 cells in 11,411 um2 (run R20).

.. code-block:: text

   core area = (11,411 + 23,972) / 0.62      = 57,069 um2
   height    = sqrt(57,069 / 5)              = 106.8 um
   width     = 5 x 106.8                     = 534.2 um

The height is rounded to a whole number of 2.16 um steps (eight rows and 45 M4
tracks), 105.840 um, and the width is then taken from the area and rounded up
to 0.432 um, which gives a core of 539.568 x 105.840 um (5.10:1) and a die of
543.888 x 110.160 um with a margin of 2.16 um. The scan swap, the clock tree and repair raise the
placed cell area to about 14,750 um2, or 68% of the core with the macros.

9.2 Zones and macros
--------------------

A single row of 32 macros (535 um) does not fit the strip, and the macros'
pins lie on their west edges and need a channel. The table is therefore built
as 16 columns of two macros, one bank-way per column, with the low half at the
north edge above the high half. The high half holds the tag, so the tag
compare path comes from the macro nearer the logic band. A column is 16.72 um
wide and 84 um tall, which leaves a band of about 22 um below the macros.

From west to east the strip holds three zones that follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Zone
     - Width
     - Contents
   * - Request end
     - about 80 um
     - L2 pins on the west edge, miss pins on the north edge west of the
       filter, the miss skid buffer, arbiter, tracker and prefetch queue, the
       four filter macros as two columns against the north edge at the east
       side of the zone
   * - Table
     - about 310 um
     - 16 macro columns in way order (way 0 banks 0 to 3, then way 1 and so
       on), neighbouring columns mirrored so that both face one pin channel of
       about 5 um, each way's bank mux in the band below its four columns,
       compare and burst logic in the band at the middle of the zone
   * - Context end
     - about 140 um
     - Stacks, collectors and context logic over the full height, event pins
       on the south edge below them, register block with the AHB and scan pins
       on the east edge

The 16 columns take 267.5 um of macro width, and the eight shared channels
take the rest of the table zone. The macros block M1 to M4 only, so signals
leave the channels on M5 and M7 over the macros. The four banks of a way are
muxed next to them, so 512 bits rather than 2,048 run to the compare. The
demand path from the miss pins to the L2 pins stays within the request end,
and the collectors receive misses through two pipeline registers across the
strip. The port registers stay on the balanced clock tree, because port
budgets count from the mean clock arrival.

9.3 Pins and layers
-------------------

Pins are placed on the edges below. North and south pins use M5, and west and
east pins use M4.

========================================== ========== ======
Interface                                  Edge       Pins
========================================== ========== ======
Miss port                                  North      47
Event port, ``clk``, ``rst_n`` (at middle)  South      108
L2 port                                    West       57
AHB port, ``hclk``, ``hresetn``, scan      East       121
========================================== ========== ======

Signals are routed on M1 to M7. M8 and M9 carry power only.

10 Power
========

The grid runs from the M1 and M2 rails through straps on M5 to M7 to an M8
and M9 mesh that is fed at the points of the core's bump array. The macros'
M4 supply pins are strapped on M5 over each column. The static drop must stay
within 3% of each rail. The block is a single level, so the whole 3% is its
own, measured from its M9 supply points.

The figures below are estimates. The macro powers are the values given for IR
analysis, and the macros have a typical-only abstract model.

===================================== ============
Item                                  Power
===================================== ============
32 x 256x64 macros at 1.4 mW          44.8 mW
4 x 256x34 macros at 0.9 mW           3.6 mW
Logic                                 50 mW
Total                                 98.4 mW
===================================== ============

Over the estimated core of 56,406 um2 this is 1.74 W/mm2. At 0.63 V the block
draws 156 mA, a current density of 2.8 A/mm2, and 3% of the rail is 18.9 mV on
VDD and on VSS. Each table column draws 2.8 mW, or 4.4 mA, through its M5
straps. The grid is sized from these figures and checked again with the
measured activity of the workload run.

The table below gives the grid as built. Each strap is a VDD and VSS pair.

======== ========= ========== ======== ==========================================
Layer    Width um  Spacing um Pitch um Use
======== ========= ========== ======== ==========================================
M1, M2   0.018     -          0.27     rails along the rows
M5       0.120     0.072      10.80    core straps, and 2.16 um over the macros
M6       0.288     0.096      10.80    core straps
M7       0.544     0.160      10.80    core straps, over every macro column
M8       1.600     1.000      12.96    mesh
M9       1.600     1.000      25.92    mesh and block supply pins
======== ========= ========== ======== ==========================================

The sign-off feeds each rail at an assumed bump array: one 16 um bump on every
other M9 strap of the rail, about 52 um apart, in two rows at y = 28.08 and
82.08 um, with the VDD and VSS columns interleaved. The measured workload
draws 182.4 mW, of which 164.5 mW are in the macros, and the worse rail drops
2.28% (16.0 mV at the 0.7 V typical corner, sign-off run full6 on layout R26). These figures rest on
the macros' typical-only views and are estimates.

10.1 Gated macro clocks
-----------------------

In release 2.0 every macro clock runs every cycle, and the typical-only
macro view charges its clock pin about 1.35 pJ on each edge whether
``ce_in`` is asserted or not. Of the 197.9 mW that release 2.0 draws in
the workload (sign-off run g2), 178.5 mW are in the macros: 52.6 mW of
fixed IR basis from ``[power]``, 121.1 mW of internal power, almost all of
it that clock-pin charge, 4.6 mW of leakage and 0.1 mW of switching. The
standard cells draw the other 19.4 mW (clock tree 7.1 mW, registers
10.3 mW, logic 2.1 mW).

Release 2.1 gates each macro clock with the project's clock-gate cell,
opened by ``scan_en`` as the register gates are. A table pair's gate takes
the pair's chip enable itself (sweep, lookup of its bank, or the write of
its way), which comes from registers through a few gates. The filter's
chip enable comes late out of the probe logic, so each filter gate takes a
superset built from registers: the sweep, an insert waiting in the insert
buffer for that macro, or a remaining line of the burst's current entry
whose low two bits select that macro. Every cycle with ``ce_in`` high is
then a cycle with the gate open. An assertion in the RTL checks this at
every rising edge in every RTL simulation, and an own check counts the
clock edges of each macro against its ``ce_in`` cycles in the workload on
the routed netlist.

After its gate, each pair and each filter macro is driven by a clock buffer
beside its clock pins, since the gate alone cannot drive two macro clock
pins within the view's slew table. The gate is fed one level above the
branch that feeds its nearest leaf buffer, so that the gate and buffer
take the place of the leaf buffer copy that clocked the macro in release
2.0 and the macro clock arrives about where it did.

The table below gives the measured access duty of each macro group in the
workload of run g2 (2,073 ns, reset and sweep included), as the fraction of
the run with ``ce_in`` high. The 256-cycle sweep after reset alone is 9.9%
of the run.

=============================== ======== =======
Macro group                     Macros   Duty
=============================== ======== =======
Table bank 0                    8        22.5%
Table bank 1                    8        11.1%
Table bank 2                    8        10.5%
Table bank 3                    8        10.5%
Filter macro 0                  1        56.5%
Filter macro 1                  1        45.5%
Filter macro 2                  1        33.5%
Filter macro 3                  1        22.6%
=============================== ======== =======

The prediction scales each macro's internal power by its duty and keeps
the fixed basis, leakage and switching. The cell figure is that of release
2.0 less the macro clock nets and their buffers (about 0.6 mW), before any
recovery. The filter's superset is counted as exact here; the run record
gives its measured cost.

=============================== ============ ============ ============
Item                            2.0 (g2)     2.1 plan     2.1 (l21p)
=============================== ============ ============ ============
Table macros, internal          107.6 mW     14.7 mW      14.7 mW
Filter macros, internal         13.5 mW      5.3 mW       5.3 mW
Macro leakage and switching     4.8 mW       4.8 mW       4.6 mW
Fixed basis of ``[power]``      52.6 mW      52.6 mW      52.6 mW
Standard cells                  19.4 mW      18.8 mW      9.5 mW
Total                           197.9 mW     96.2 mW      86.8 mW
=============================== ============ ============ ============

The limits ask at most 110 mW in all and at most 19.0 mW in the standard
cells. The project's own target for the standard cells is 18.0 mW, which
the gates and buffers of the macro clocks must not exceed after recovery
where the breakdown of release 2.0 shows a cause: registers clocked every
cycle without need (6,370 ungated registers draw 10.0 mW, against 0.3 mW
for the 17,648 registers of the stacks behind their gates), clock-tree
buffering, cells oversized after routing, and SLVT cells with slack.
Leakage is small at the typical corner and is recorded only. The last
column gives the measured figures of the routed layout of release 2.1 (run
l21p): the gates clock each macro exactly in its access cycles, and 4,808
register bits behind 105 more gates took the standard cells to 9.5 mW.
Release 2.3 keeps these figures within 0.1 mW (run e23: 86.90 mW in all,
9.58 mW in the standard cells).

Every macro figure here is an estimate from a typical-only view. A real
macro draws less at an edge with ``ce_in`` low than the view charges, so
the saving on silicon is smaller than these figures show.

11 Cells
========

Cells are LVT, with SLVT on critical paths up to 32% of the cell count. No
other threshold is used.

The withdrawn ``fakeram_256x128`` shape must not appear anywhere. The release
set-up step builds a reduced copy of the kit under ``build/`` that leaves this
shape out, and every flow step reads macros only from that copy. The build
reports the number of instances of the withdrawn shape in the netlist and in
the GDS, which must be zero.

12 Sizes and margins
====================

12.1 Macros
-----------

The macro area is derived from the kit's abstracts.

=================== ====== ================ ============
Macro               Count  Size             Area
=================== ====== ================ ============
``fakeram_256x64``  32     16.72 x 42.0 um  22,471.68 um2
``fakeram7_256x34`` 4      8.93 x 42.0 um   1,500.24 um2
Total               36                      23,971.92 um2
=================== ====== ================ ============

The macros' timing comes from a single typical view (read 218 ps from the
clock, setup 50 ps). Figures that rest on it are estimates, and the timing
constraints derate the macros by 10%.

12.2 Flip-flops
---------------

The flip-flop count below is estimated from the unit rules for
``STACK_DEPTH`` = 16. The stacks dominate it, and trial synthesis replaces it.

=================================================== =========
Group                                               Flip-flops
=================================================== =========
Stack entries (8 x 16 x 96)                         12,288
Checkpoints (8 x 4 x 155)                           4,960
Stack state and current entries (8 x 154)           1,232
Collectors and update register                      1,620
Table pipeline, update queue and sweep              1,420
Arbiter, prefetch queue and output buffer           860
Burst generator and hit queue                       810
Register block                                      620
Event and miss ports, miss pipeline                 460
Filter insert buffer and key register               310
Total                                               about 24,600
=================================================== =========

12.3 Port budgets
-----------------

Each port budget counts from the mean clock arrival. The time left inside the
block is the period less the external delay and the setup uncertainty, and it
must hold the logic, the wire and the capturing flip-flop's setup (or the
clock-to-output delay, the wire and the pin load for an output).

=========================================== ======== ========== ===========
Path                                        Period   External   Left inside
=========================================== ======== ========== ===========
Event inputs and ``ev_ready``               869.565  390 ps     453.565 ps
Miss inputs and ``miss_ready``              869.565  350 ps     493.565 ps
``l2_ready``, ``l2_done_*`` and L2 outputs  869.565  435 ps     408.565 ps
AHB inputs and outputs                      2000     800 ps     1,140 ps
Scan ports, ``clk`` chains (shift)          10,000   4,000 ps   5,974 ps
Scan port, ``hclk`` chain (shift)           10,000   4,000 ps   5,940 ps
=========================================== ======== ========== ===========

Every ready output and every L2 and AHB output comes from a flip-flop. The
event and miss inputs enter their skid buffers. ``l2_ready`` drives only the
output buffer's pop. The tightest input is ``l2_done_valid`` with
``l2_done_tag``, whose 408.565 ps must hold the tag decode and the update of
the 16 tracker slots.

The 1.25 GHz grade keeps each core-clock port's share of the period, since
the branch unit, the instruction cache and the L2 interface move to the same
grade. The AHB and scan budgets are those of the unchanged fabric and shift
clocks. The table gives both grades in ps.

=========================================== ========== ========= ========== =========
Path                                        External   Left      External   Left
                                            1.15 GHz   1.15 GHz  1.25 GHz   1.25 GHz
=========================================== ========== ========= ========== =========
Event inputs and ``ev_ready``               390        453.565   358.8      415.2
Miss inputs and ``miss_ready``              350        493.565   322.0      452.0
``l2_ready``, ``l2_done_*`` and L2 outputs  435        408.565   400.2      373.8
AHB inputs and outputs                      800        1,140     800        1,140
=========================================== ========== ========= ========== =========

A port path loses 34.8 to 41.6 ps (about 8.5% of its room), because its
external delay shrinks with the period, so no port class changes its
structure. The ``l2_done_valid`` decode and slot update keeps
373.8 ps. The event and miss inputs still end at their skid buffers.

12.4 Internal cycle budgets
---------------------------

The internal stages with macros are budgeted as follows, in a period of
869.565 ps less 26 ps of uncertainty.

============================================= ==================== ===========
Cycle                                         Fixed part           Left
============================================= ==================== ===========
1: arbitration, address mux, wire to macros   macro setup 50 ps    793.565 ps
2: table read, wire, bank mux                 macro read 218 ps    625.565 ps
5: filter read, compare, arbitration          macro read 218 ps    625.565 ps
============================================= ==================== ===========

In cycle 1 the address wire runs from the key register at the context end to
the farthest column of the bank, up to about 450 um. In cycle 4 the filter
addresses run up to about 200 um from the middle of the table zone to the
filter macros.

At 1.25 GHz the period is 800 ps, and 774 ps remain after the uncertainty.
The fixed parts stay, so each cycle loses 69.565 ps, which is 8.8% of
cycle 1 and 11.1% of cycles 2 and 5. The constraints derate the macro read
to 239.8 ps, and the macros are clocked from their own leaves, so the room
of a macro read path is that of the table less the derate and the skew
between the macro's clock and that of the capturing register.

============================================= ==================== =========== ===========
Cycle                                         Fixed part           Left        Left
                                                                   1.15 GHz    1.25 GHz
============================================= ==================== =========== ===========
1: arbitration, address mux, wire to macros   macro setup 50 ps    793.565 ps  724 ps
2: table read, wire, bank mux                 macro read 218 ps    625.565 ps  556 ps
4: filter address, wire to the filter macros  macro setup 50 ps    793.565 ps  724 ps
5: filter read, compare, arbitration          macro read 218 ps    625.565 ps  556 ps
============================================= ==================== =========== ===========

A path between registers loses exactly 69.565 ps, so every such class that
had less than 69.565 ps of slack in release 1.3 no longer fits unchanged.
Port paths lose less, as above. The plan for each
class is as follows.

* Table read to bank mux and tag compare: SLVT on the mux and compare cells,
  within the cap of section 11.
* Filter read to compare and arbitration: SLVT and sizing along the path.
* Address wire to the macros (cycles 1 and 4): repeaters sized for the
  450 um and 200 um wires. The macros keep their columns, because the wire
  lengths follow from the table's width.
* ``l2_done`` decode and slot update, and the event and miss skid buffers:
  SLVT and sizing, with the port budgets above.
* Stack, collector and register block paths: SLVT and sizing first. Where
  these cannot close a path, the logic is restructured within its cycle,
  with the behaviour at every port unchanged.

The clock tree may give a capturing register a later clock where its
successor has slack, and a macro may be clocked later than the registers
that launch its inputs. Hold is checked at the fast corner with the 8 ps
uncertainty at every register and macro pin. The macros' hold time comes
from their typical view alone, so that margin is an estimate.

13 Sign-off figures
===================

A testbench run that measures latency prints its worst case once, as
``FIGURE event_to_request_cycles N``. A run with a saturated window of at least
1,000 cycles prints ``FIGURE l2_requests_per_cycle X``. In that window
``l2_ready`` is high, every completion is driven within 14 cycles after its
request was accepted, and prefetch candidates alone keep the arbiter busy.
