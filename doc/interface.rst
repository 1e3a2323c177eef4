=================================
Roseg-CGP interface specification
=================================

1 Ports
=======

The block has four interfaces, two clocks with their resets, and the scan
ports. Every output comes from a flip-flop, except ``scan_out``, which the flow
stitches to the chains. Vector addresses are declared with their address bit
numbers, so ``miss_addr[47:6]`` holds address bits 47 to 6.

1.1 Clocks and resets
---------------------

The clocks and resets are listed below.

=========== ===== ===== ======= ===========================================================
Name        Dir   Width Clock   Description
=========== ===== ===== ======= ===========================================================
``clk``     in    1     \-      Core clock, 1.15 GHz
``rst_n``   in    1     async   Core reset, active low, shared with the L2
``hclk``    in    1     \-      Fabric clock, 500 MHz, asynchronous to ``clk``
``hresetn`` in    1     async   Fabric reset, active low
=========== ===== ===== ======= ===========================================================

1.2 Event port
--------------

The event port carries one call, return or flush per cycle from the branch
unit.

================= ===== ===== ======= ============================================================
Name              Dir   Width Clock   Description
================= ===== ===== ======= ============================================================
``ev_valid``      in    1     clk     Event present
``ev_ready``      out   1     clk     Block can accept an event
``ev_kind``       in    2     clk     0 call, 1 return, 2 flush, 3 reserved
``ev_thread``     in    3     clk     Thread of the event
``ev_pc``         in    48    clk     Call: PC of the call. Not used for other kinds.
``ev_target``     in    48    clk     Call: entry of the callee. Not used for other kinds.
``ev_ckpt_save``  in    1     clk     Call or return: save the state after this event
``ev_ckpt_id``    in    2     clk     Checkpoint slot to save (call, return) or restore (flush)
================= ===== ===== ======= ============================================================

1.3 Miss port
-------------

The miss port carries the instruction cache's demand misses.

================= ===== ===== ======= ============================================================
Name              Dir   Width Clock   Description
================= ===== ===== ======= ============================================================
``miss_valid``    in    1     clk     Miss present
``miss_ready``    out   1     clk     Block can accept a miss
``miss_thread``   in    3     clk     Thread of the miss
``miss_addr``     in    42    clk     Line address ``[47:6]``
================= ===== ===== ======= ============================================================

1.4 L2 port
-----------

The L2 port carries requests to the L2 and their completions back.

================= ===== ===== ======= ============================================================
Name              Dir   Width Clock   Description
================= ===== ===== ======= ============================================================
``l2_valid``      out   1     clk     Request present (head of the output buffer)
``l2_ready``      in    1     clk     L2 accepts the request
``l2_addr``       out   42    clk     Line address ``[47:6]``
``l2_thread``     out   3     clk     Thread of the request
``l2_prefetch``   out   1     clk     1 prefetch, 0 demand
``l2_tag``        out   4     clk     Tracker slot of the request
``l2_done_valid`` in    1     clk     Completion present
``l2_done_tag``   in    4     clk     Tag of the completed request
================= ===== ===== ======= ============================================================

1.5 AHB-Lite port
-----------------

The register port is an AHB-Lite slave with a 32-bit data bus.

================= ===== ===== ======= ============================================================
Name              Dir   Width Clock   Description
================= ===== ===== ======= ============================================================
``hsel``          in    1     hclk    Slave select
``haddr``         in    12    hclk    Byte address
``htrans``        in    2     hclk    Transfer type, NONSEQ and SEQ start an access
``hwrite``        in    1     hclk    1 write, 0 read
``hsize``         in    3     hclk    Transfer size, only word (3'b010) is supported
``hwdata``        in    32    hclk    Write data
``hready``        in    1     hclk    Bus ready
``hreadyout``     out   1     hclk    Slave ready
``hresp``         out   1     hclk    0 OKAY, 1 ERROR
``hrdata``        out   32    hclk    Read data
================= ===== ===== ======= ============================================================

1.6 Scan ports
--------------

The scan ports are used in the shift mode only.

================= ===== ===== ============ =======================================================
Name              Dir   Width Clock        Description
================= ===== ===== ============ =======================================================
``scan_en``       in    1     clk, hclk    Shift enable, also the test enable of every clock gate
``scan_in``       in    16    see text     Chain inputs, chain 15 on ``hclk``, others on ``clk``
``scan_out``      out   16    see text     Chain outputs, tied to 0 in the RTL
================= ===== ===== ============ =======================================================

2 Port protocols
================

2.1 Valid and ready
-------------------

A transfer on the event, miss or L2 request port takes place at a rising edge
of ``clk`` at which valid and ready are both high. The sender must hold its
fields stable while valid is high and ready low. The ready outputs come from
flip-flops and do not depend on the valid inputs of the same cycle.
``ev_ready`` and ``miss_ready`` fall only when their two-entry skid buffers are
full or during reset. Outside reset the event path never stalls, so
``ev_ready`` stays high. ``miss_ready`` falls when demand misses back up behind
a full output buffer or a full tracker.

2.2 Events
----------

The fields of an event are used according to its kind.

============ ============== ================ ====================== ===============
Kind         ``ev_pc``      ``ev_target``    ``ev_ckpt_save``       ``ev_ckpt_id``
============ ============== ================ ====================== ===============
Call         call site      callee entry     saves after the push   slot to save
Return       not used       not used         saves after the pop    slot to save
Flush        not used       not used         ignored                slot to restore
Reserved     not used       not used         ignored                not used
============ ============== ================ ====================== ===============

The branch unit corrects a mispredicted indirect call by a flush to a
checkpoint saved before the call, followed by the call again with the right
target.

2.3 L2 requests and completions
-------------------------------

A request keeps its tag from the edge that loads it into the output buffer
until the edge that samples its completion. The tag can be given to a new
request from the next edge on. The L2 must return each tag exactly once, and only
after it has accepted the request. The L2 shares ``rst_n`` with the block and
returns no completion for a request accepted before a core reset. The block
can issue two requests for one line, each with its own tag, and the L2 must
serve both.

The block sustains one request per cycle when every completion is driven
within 14 cycles after the cycle in which its request was accepted.

2.4 AHB-Lite responses
----------------------

An access starts at an edge of ``hclk`` that samples ``hsel``, ``hready`` and
``htrans[1]`` high while ``hreadyout`` is high. IDLE and BUSY transfers get a
zero-wait OKAY. Every accepted access ends in one of the responses below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Response
   * - Word access to a mapped register
     - OKAY after wait states. ``hreadyout`` stays low until the core side has
       performed the access, typically for four or five hclk cycles for a read
       and six or seven for a write.
   * - Write to a read-only register (ID, STATUS)
     - OKAY, no effect
   * - ``hsize`` other than word, ``haddr[1:0]`` not zero, or an unmapped
       address
     - ERROR, no effect
   * - Address phase while ``core_reset_h`` is set
     - ERROR, no effect
   * - ``core_reset_h`` set while the access waits for the core
     - The request is dropped and the access ends with ERROR. This takes
       precedence over an acknowledge that arrives in the same cycle.
   * - Address phase while ``fabric_reset`` is still high after ``hresetn``
       has risen
     - ERROR, no effect

An ERROR takes two cycles: ``hresp`` high with ``hreadyout`` low, then ``hresp``
high with ``hreadyout`` high. In all other cycles ``hresp`` is low. ``hrdata`` is
defined only in the last cycle of an OKAY read. From the third hclk edge after
the edge that first samples ``hresetn`` low until ``hresetn`` rises,
``hreadyout`` is high and ``hresp`` low. The fabric must drive IDLE or keep
``hsel`` low while ``hresetn`` is low.

A new access can be presented in the last cycle of the previous one, as usual.
If the previous handshake between the clocks has not finished, the new access
is held with wait states until it has.

3 Registers
===========

3.1 Register map
----------------

The registers are 32 bits wide and are accessed as words. Offsets are byte
addresses on ``haddr[11:0]``. Offset 0x00C and every offset above 0x048 are
unmapped. Every register is in the ``clk`` domain and is reset by the core
reset, so a fabric reset alone leaves them unchanged. In the access column, RO
is read-only, RW read and write, and RC a counter that a write of any value
clears.

====== ========================= ====== ============= ===========================================
Offset Name                      Access Reset         Fields
====== ========================= ====== ============= ===========================================
0x000  ID                        RO     0x4347_5013   [31:8] block identifier 0x43_4750,
                                                      [7:0] revision (section 3.4)
0x004  CTRL                      RW     0x0000_FF13   [0] prefetch_enable, [1] learn_enable,
                                                      [5:4] threshold, [15:8]
                                                      thread_prefetch_enable, other bits read 0
0x008  STATUS                    RO     see text      [0] sweep, 1 while the reset sweep runs;
                                                      [1] requests_outstanding, 1 while a
                                                      tracker slot is outstanding (release
                                                      1.3); other bits read 0
0x010  EVENTS                    RC     0             [31:0] events accepted, all kinds
0x014  LOOKUPS                   RC     0             [31:0] lookups made
0x018  HITS                      RC     0             [31:0] lookups that hit, any confidence
0x01C  UPDATES_WRITTEN           RC     0             [31:0] updates written to the table
0x020  UPDATES_DROPPED_FULL      RC     0             [31:0] updates dropped, queue full
0x024  UPDATES_DROPPED_STALE     RC     0             [31:0] collecting contexts that ended
                                                      without a lookup result
0x028  HITS_DROPPED              RC     0             [31:0] qualifying hits dropped, hit queue
                                                      full
0x02C  PREFETCH_CANDIDATES       RC     0             [31:0] lines probed in the filter
0x030  PREFETCH_FILTERED         RC     0             [31:0] lines screened by the filter
0x034  PREFETCH_DROPPED          RC     0             [31:0] candidates dropped, prefetch queue
                                                      full
0x038  DEMAND_REQUESTS           RC     0             [31:0] demand requests loaded
0x03C  PREFETCH_REQUESTS         RC     0             [31:0] prefetch requests loaded
0x040  BAD_COMPLETIONS           RC     0             [31:0] completions with a tag not
                                                      outstanding
0x044  STACK_OVERFLOWS           RC     0             [31:0] calls that overwrote the oldest
                                                      stack entry
0x048  STACK_UNDERFLOWS          RC     0             [31:0] returns on an empty stack
====== ========================= ====== ============= ===========================================

STATUS reads 1 in bit 0 from the end of a core reset until the sweep of 256
cycles has finished, and 0 afterwards. It cannot be read during the core reset
itself, because such an access ends with ERROR.

STATUS bit 1, ``requests_outstanding``, is part of release 1.3 and is made by
the metal-only change in ``eco/`` (section 3.5). Releases 1.0 to 1.2 read it
as 0.

3.2 Control fields
------------------

The CTRL fields take effect at the core edge at which the write is performed.
The field ``thread_prefetch_enable`` is part of release 1.1 and is made by the
functional ECO in ``eco/``. Release 1.0 reads 0 in CTRL bits 15:8 and ignores
writes to them.

====================== ====== ======= ============================================================
Field                  Bits   Reset   Effect
====================== ====== ======= ============================================================
prefetch_enable        0      1       Qualifying hits enter the burst generator. When clear, hits
                                      loaded into the hit register after the write are not sent
                                      on, entries already in the hit queue are still expanded,
                                      and demand misses are unaffected.
learn_enable           1      1       Contexts that end with a result and deltas write an update.
                                      When clear, no update is made. UPDATES_DROPPED_STALE still
                                      counts.
threshold              5:4    1       Minimum confidence of a hit that is sent to the burst
                                      generator. Values 0 and 1 behave alike.
thread_prefetch_enable 15:8   0xFF    Bit 8 + t lets the qualifying hits of thread t enter the
                                      burst generator. When clear, the thread's hits loaded into
                                      the hit register after the write are not sent on. Entries
                                      and lines of the thread already past the hit register
                                      are still issued. Demand misses, learning, updates and the
                                      qualification of the other threads are unaffected.
====================== ====== ======= ============================================================

A qualifying hit is a hit whose confidence is at least ``threshold`` while
``prefetch_enable`` and the bit of its thread in ``thread_prefetch_enable``
are set. The three are taken at edge 4 of the hit's event (section 4 of the
design specification), the edge that loads the hit register, from the values
held in the cycle before that edge. A CTRL write performed at edge W therefore
applies to every hit whose edge 4 comes after W. A write performed at the edge
that loads a hit, so that the new value is held while the hit is in the hit
register, does not apply to that hit, which enters the burst generator at the
next edge exactly when it qualified with the values from before the write.
Lines of a thread that are already in the hit queue, the filter stage, the
prefetch queue or the output buffer when its bit is cleared are still issued.

The ``req`` of a CTRL write rises at the earliest at the edge that ends the
access's third wait state, two hclk edges after the edge that takes the
write data, so that the block knows whether that edge sampled ``hresetn``
low (section 4). The write is performed at the third or the fourth ``clk``
edge after the ``hclk`` edge at which its ``req`` rises, depending on where
the request falls in the synchronizer's sampling window. A testbench that
cannot see W can therefore accept either outcome for a hit whose edge 4
falls in that window, as long as a single W explains every hit of the
write.

Every write to CTRL sets all its fields, so software that changes one field
must read CTRL and write back the other fields, bits 15:8 included. A write
of the release 1.0 reset value 0x0000_0013 clears every thread's bit and stops
prefetching for all threads. Software can tell the releases apart by writing
CTRL with bits 15:8 set and reading it back: release 1.0 returns them as 0.

3.3 Counters
------------

A counter is 32 bits wide and wraps from 0xFFFF_FFFF to 0 without a flag.
Several counters can count up to four in one cycle (PREFETCH_CANDIDATES,
PREFETCH_FILTERED and PREFETCH_DROPPED). A read returns the value that the
counter holds in the cycle before the core edge at which the access is
performed, and a read does not clear. A write clears the counter at the edge
at which it is performed, and a count that reaches the counter at that same
edge is lost, so the counter reads 0.

A count reaches its counter at the second edge after the edge that decides
it, so a read performed at edge P includes the counts decided at edge P - 3
and before. Counted from the event concerned (for the update counters, the
event that ends the context), the deciding edge is edge 1 for EVENTS,
STACK_OVERFLOWS, STACK_UNDERFLOWS and UPDATES_DROPPED_STALE, edge 2 for
LOOKUPS and UPDATES_DROPPED_FULL, edge 4 for HITS and edge 5 for
HITS_DROPPED. It is the edge that latches the probe for PREFETCH_CANDIDATES
and the edge after it for PREFETCH_FILTERED, the load edge for
DEMAND_REQUESTS, PREFETCH_REQUESTS and PREFETCH_DROPPED, the write edge for
UPDATES_WRITTEN and the edge that samples the completion for
BAD_COMPLETIONS.

EVENTS counts every accepted event, including the reserved kind. HITS counts
lookups that hit in the table or on a pending update. A miss that takes its way
from another thread's open context is not a hit.

HITS counts the hits of a thread whose ``thread_prefetch_enable`` bit is clear
as before. Such a hit is not a qualifying hit, so it never joins the hit queue
and is never counted in HITS_DROPPED. The same holds for every hit while
``prefetch_enable`` is clear.


3.4 Revision field
------------------

ID bits 7:0 hold the revision of the layout. Each bit is read from a revision
cell, a pair of tie-high and tie-low cells placed side by side, of which one
drives the read logic. The value therefore belongs to the layout and not to a
register, and a write to ID has no effect.

The following table gives the value of each release.

======= ============= ==================================================
Release ID            Revision field
======= ============= ==================================================
1.0     0x4347_5001   0x01, held in logic, before the field was defined
1.1     0x4347_5001   0x01, held in logic, before the field was defined
1.2     0x4347_5012   0x12, from the revision cells
1.3     0x4347_5013   0x13, from the revision cells (bit 0 moved to its
                      tie-high cell)
2.0     0x4347_5013   0x13, the RTL of 1.3 laid out anew
2.1     0x4347_5021   0x21, from the revision cells
2.2     0x4347_5022   0x22, from the revision cells of 2.1 (bit 0 moved
                      to its tie-low cell, bit 1 to its tie-high cell)
2.3     0x4347_5023   0x23, from the revision cells of 2.2 (bit 0 moved
                      to its tie-high cell)
======= ============= ==================================================

From release 1.2 the field reads the release number in two hexadecimal
digits, the major number in bits 7:4 and the minor number in bits 3:0. A
later release that is made in metal only changes the field by moving the
output connection of each bit that differs from the tie-low cell to the
tie-high cell of its pair, or back, and sets ``REVISION`` in ``cgp_pkg`` to
the same value, so that the RTL and the layout stay equivalent. Software
can tell every release from 1.2 on by this field.

3.5 Requests outstanding
------------------------

STATUS bit 1 tells firmware whether a completion can still arrive from the
L2. It reads 1 while at least one of the 16 tracker slots is outstanding and
0 otherwise. Its reset value is 0.

A tracker slot is taken at the ``clk`` edge that loads its request into the
L2 output buffer, and freed at the edge that samples its completion (section
2.3). The bit is a register beside the tracker that takes the OR of the 16
slots at each edge, so it follows the slots one edge later, and a read
returns the value that the bit holds in the cycle before the edge at which
the read is performed:

* A read performed at edge P returns 1 exactly when at least one slot was
  outstanding after edge P - 2.
* A slot taken at edge L is therefore first seen by a read performed at edge
  L + 2, and a slot freed at edge C is last seen by a read performed at edge
  C + 1.
* A slot taken at edge P - 1 or P is not seen by that read, even when no
  other slot is outstanding.
* A completion with a tag that is not outstanding frees nothing and leaves
  the bit unchanged.
* A slot freed and another taken at the same edge keep the bit at 1.

Reads and writes cross to the core side on one request. The ``req`` of a
read rises at the edge that ends its first wait state, two hclk edges before
that of a write (section 3.2), and the read is performed at the third or
fourth ``clk`` edge after the edge at which its ``req`` rises. An access that
closely follows the one before it waits until the previous handshake has
ended. Its ``req`` rises at the third, fourth or fifth hclk edge after the
edge at which the previous access's ``hreadyout`` rose, and a write's at the
fourth or fifth.

A core reset clears every slot and the bit at each edge while
``core_reset`` is high. An access during the core reset ends with ERROR
(section 2.4), so the first read after a core reset returns 0 unless a slot
was taken at least two edges before the edge at which the read is performed.
A fabric reset alone leaves the bit and the slots unchanged. A write to
STATUS ends with OKAY and leaves both bits unchanged.

The bit covers only requests that hold a tracker slot. Demand misses that the
instruction cache has not presented or that wait in the miss skid buffer, and
prefetch lines in the hit queue, the burst generator, the filter stage or the
prefetch queue, hold no slot yet: each sets the bit again when it is loaded.
Section 10 of the integration notes gives the sequence that stops them before
the bit is polled.

4 Meeting requests and error cases
==================================

The table below gives the outcome wherever two requests can meet on one
address or resource, and the outcome of each error case. Where the order is
free, the entry says so.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Lookup and update on one bank in one cycle
     - The lookup takes the bank. The update stays at the head of the queue,
       and the updates behind it wait too.
   * - Lookup of a key whose update is pending (in the collector's output
       register and not dropped by a full queue, in the queue, or being
       written)
     - Hit with the way and the entry of the newest pending update
   * - Lookup of a key that another thread's open context holds, with no
       table entry and no pending update
     - Miss for the burst generator. The lookup takes that context's way, so
       both contexts update the same way.
   * - Two threads in one context at the same time
     - Both use one way. Each writes its own update, with the confidence
       computed from its own result. The later write replaces the whole entry.
   * - Two pending updates to one bank, set and way
     - Written in queue order. The later one replaces the whole entry.
   * - Demand miss and prefetch candidate at one edge
     - The demand miss is loaded. The prefetch waits in the prefetch queue.
   * - Demand miss and prefetch for one line
     - Both can be issued, each with its own tag. A prefetch is screened only
       if the demand's filter insert is in the insert buffer or the macro when
       the prefetch is compared. Demand misses are never screened.
   * - Filter probe and insert on one macro
     - The probe takes the macro. The insert waits in the insert buffer, and
       probes compare against the buffer, so a waiting line is still screened.
   * - Two lines of one burst in one filter macro
     - Probed in separate cycles, in delta order
   * - Hit queue full
     - The hit is dropped and counted in HITS_DROPPED. ``ev_ready`` is not
       affected.
   * - CTRL write performed at the edge that loads a hit into the hit
       register (edge 4 of its event)
     - The hit is qualified with the CTRL values held before the write. It
       enters the burst generator at the next edge if its confidence reached
       the old ``threshold`` and the old ``prefetch_enable`` and thread bit
       were set. Hits loaded at later edges use the written values.
   * - Update queue full
     - The update is dropped and counted in UPDATES_DROPPED_FULL.
   * - Prefetch queue full
     - The candidates that do not fit are dropped, last in line order first,
       and each counts in PREFETCH_DROPPED.
   * - Insert buffer full
     - The insert is dropped and not counted.
   * - Tracker full with a demand miss waiting
     - The demand miss waits in the miss skid buffer, and ``miss_ready`` falls
       once both entries are held. The first tag freed by a completion goes to
       the demand miss at the edge after the completion edge.
   * - Output buffer full
     - Nothing is loaded until an entry leaves. ``l2_ready`` low holds the
       buffer full.
   * - Completion with a tag that is not outstanding
     - Ignored and counted in BAD_COMPLETIONS
   * - Completion during a core reset
     - Ignored and not counted
   * - Two events of one thread less than four cycles apart
     - The first context never receives its result. It writes no update and,
       if it was collecting, counts in UPDATES_DROPPED_STALE.
   * - Miss and event of one thread reaching the collector at one edge
     - The miss goes into the context that the event starts.
   * - Call with a full stack (stack overflow)
     - The oldest entry is overwritten and STACK_OVERFLOWS counts one. The
       call is otherwise normal.
   * - Return with an empty stack (stack underflow)
     - The function entry becomes unknown, no lookup is made, the thread
       collects nothing until its next call, and STACK_UNDERFLOWS counts one.
   * - Flush naming a slot never saved since reset
     - The stack becomes empty with the function entry unknown and the
       pointer unchanged. No lookup is made.
   * - Checkpoint saved on a slot that holds an older save
     - The new save replaces the old one.
   * - Reserved event kind
     - Accepted and counted in EVENTS. No stack, context or checkpoint
       changes, and the context number does not advance.
   * - Events during the reset sweep
     - Accepted and processed by the stacks, but no lookup is made. Their
       contexts can never receive a result.
   * - Misses during the reset sweep
     - Issued to the L2 as usual. Filter inserts are dropped.
   * - AHB access to an unmapped address
     - ERROR, no effect
   * - AHB access with a size other than word, or not word aligned
     - ERROR, no effect
   * - AHB access during a core reset
     - ERROR while ``core_reset_h`` is set, no effect
   * - AHB access in the hclk edges after ``hresetn`` rises while
       ``fabric_reset`` is still high
     - ERROR, no effect
   * - AHB access cut by a fabric reset
     - A write is not performed when ``hresetn`` falls before the first hclk
       edge of its data phase, which takes the write data. Otherwise a write
       whose request was raised is performed in full with its own data, and
       one whose request was not raised is not performed. The transfer itself
       is abandoned.
   * - AHB access cut by a core reset
     - ERROR, or OKAY if the acknowledge reached the fabric side first. An OKAY
       read returns the value read before the reset.
   * - Counter wrapping
     - Wraps to 0 without a flag
   * - Write and count of a counter at one edge
     - The counter reads 0 afterwards.
   * - Write to CTRL reserved bits
     - Ignored, read as 0
