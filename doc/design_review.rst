=========================
Roseg-CGP design review
=========================

1 Findings
==========

The design was reviewed against its requirements by working concrete cases
through it, from ordinary operation, from limits, errors and mode changes, and
from its budgets. The table lists each fault found, with its failing case, its
severity, the fix now in the specification (or the reason for none) and the
testbench run or layout check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Threads 0 and 1 both call F from site S and the key misses. Both
       lookups miss before either context ends, each picks a victim, and the
       key is written into two ways. A later lookup matches two ways and the
       way mux merges two delta fields into lines that nobody missed on. A
       lookup that overtakes the queued update of its own key does the same.
     - High
     - A lookup compares its bank, set and tag with the pending updates and
       with the open contexts of other threads, and takes the matching way.
       Among the table's ways the lowest match wins.
     - ``+test=case +case=review`` (two threads in one context in overlapping windows,
       a lookup behind a queued update of its key, check that no set holds a
       tag twice), ``+test=case +case=random1``
   * - 2
     - A return is accepted at edge 0 and a call at edge 2, so the return's
       context ends at edge 3, before its lookup result arrives at edge 4.
       Its update is written with the previous context's way into another
       context's entry. Contexts begun during the reset sweep have no lookup
       at all.
     - High
     - Lookups carry a 2-bit context number, and the collector takes only a
       result whose number matches. A context that ends without its result,
       or that began in the sweep, writes no update and is counted.
     - ``+test=case +case=review`` (call and return on one thread at every spacing from
       1 to 6 cycles, calls during the sweep, drops and counter checked
       against the model)
   * - 3
     - A wrong path calls G and a flush restores F as the current function.
       The collector still holds G's context, so later misses in F are
       written into G's entry.
     - Medium-high
     - A flush ends the context without an update, clears the collector and
       advances the context number. The thread collects nothing until its next
       call or return.
     - ``+test=case +case=stack`` (flush after a wrong-path call and after a wrong-path
       return, the next update goes to the right key or to none)
   * - 4
     - The tracker holds a tag from the output buffer load to its completion.
       With completions 16 cycles after acceptance, 16 tags give at most 16/17
       requests per cycle, so one request per cycle fails by construction.
     - Medium-high
     - A slot is freed at the edge that samples its completion and can be
       reused from the next edge, which keeps the late completion input off
       the load decision (first synthesis, worst path from
       ``l2_done_valid``). One request per cycle needs completions driven
       within 14 cycles after acceptance, and the saturated window uses that.
     - ``+test=workload`` (prints ``l2_requests_per_cycle``),
       ``+test=slow_completion`` (16-cycle completions give 16/18 as
       predicted)
   * - 5
     - A hit reaches the burst generator while an earlier hit is still being
       expanded. With no queue, the second hit was lost silently or stalled
       the table and ``ev_ready``.
     - Medium
     - A four-entry hit queue. A hit that finds it full is dropped and
       counted, and ``ev_ready`` never falls for a prefetch backlog.
     - ``+test=case +case=review`` (hits on consecutive events of eight threads, drop
       counter checked against the model)
   * - 6
     - The fabric cannot see a core reset. A read during a long core reset
       holds ``hreadyout`` low for the whole reset and then answers OKAY with
       reset values. A core reset just after the core raised its acknowledge
       returns zero as OKAY. After a short fabric reset the reset
       acknowledge synchronizer reads low while the core still holds the old
       acknowledge high.
     - High
     - The core's reset state crosses to ``hclk``, and while it is set the
       register block drops its request and answers ERROR. The core side's
       read data register has no reset. The request and acknowledge
       synchronizers have no reset. Each reset's minimum length is derived.
     - ``+test=resets`` (each reset alone at its
       minimum length in every cycle of a read and a write handshake, both
       together from a random state, an access in the first cycle after each
       reset)
   * - 7
     - With 16 requests outstanding, a core reset empties the tracker while
       the L2 still holds the old tags. New requests reuse tags, an old
       completion frees a new slot, and 24 requests are outstanding against
       16. Completions that arrive during the reset reach logic in reset.
     - High
     - The L2 shares ``rst_n``. A core reset drops every outstanding request
       and the L2 returns no completion for them. Completions are ignored
       while the core reset is high.
     - ``+test=tracker`` (testbench L2 resets with ``rst_n``, core reset in
       mid-traffic with the tracker full, tags stay unique and at most 16 are
       outstanding)
   * - 8
     - ``miss_ready`` depended on ``l2_ready`` (435 ps input delay) through the
       arbiter, which left 59 ps for a gate, a buffer and the wire from the
       west edge to the north edge against the 350 ps budget.
     - High
     - Skid buffers on the event and miss ports and a two-entry L2 output
       buffer, so every ready output comes from a flip-flop and ``l2_ready``
       drives only local logic.
     - Sign-off ``sdc`` and ``slack`` on the routed layout for the port paths,
       placed timing report of the first flow run
   * - 9
     - Leading lines screened by the filter delayed the first request by a
       cycle each. With an 8-cycle pipeline, two screened lines gave 10 cycles
       without contention.
     - Medium
     - Stages merged to a nominal 6 cycles (key straight to the macros, filter
       compare together with arbitration). The filter probes up to four lines
       a cycle, one per macro. Contention includes two leading lines of one
       burst in one filter macro.
     - ``+test=latency`` (0 to 3 leading lines screened in distinct macros,
       worst ``event_to_request_cycles``) on the RTL and on the final netlist
   * - 10
     - The output budgets were computed with about 300 ps of clock insertion at
       the L2 and event port registers, giving -43 ps, and an early clock
       branch was proposed.
     - Not a fault
     - None. Port budgets count from the mean clock arrival, so insertion
       cancels, and sign-off holds port registers near that mean, which an
       early branch would break. The port registers stay on the balanced tree.
     - Skew script and sign-off ``clocks`` on the routed layout
   * - 11
     - A fabric reset arrives during an AHB write. The request's address,
       write flag and write data were cleared by ``hresetn`` while the core's
       synchronizer already showed the request, so the core wrote a wrong
       register or a wrong value.
     - High
     - The request's address, write flag and write data are held in registers
       without reset, loaded only when a new access is taken. From release
       2.3 a write's request is raised only once the fabric reset
       synchronizer shows that the edge that took its data sampled
       ``hresetn`` high, since a reset master can drive other data from the
       fall.
     - ``+test=resets`` (fabric reset in every cycle of a write
       handshake, and from release 2.3 at steps through its first two
       data-phase cycles with the master driving other data from the fall;
       the register holds the old or the new value and never another)
   * - 12
     - A lookup matches an open allocation of another thread or a queued
       update. Unless the outcome is defined, the lookup can return another
       key's deltas or count a hit that the table does not hold.
     - Medium
     - A pending update match is a hit with that update's way and entry. An
       open-context match only selects the way for the later update and is a
       miss for the burst generator.
     - ``+test=case +case=review``
   * - 13
     - A call carries ``ev_ckpt_save``. Whether the saved state includes this
       call's push was undefined, so a flush to that slot could restore the
       stack one entry off.
     - Medium
     - The checkpoint holds the state after the event's push or pop. A
       mispredicted indirect call is corrected by a flush to a checkpoint
       saved before the call and a repeat of the call with the right target.
     - ``+test=case +case=stack``
   * - 14
     - Key K missed in an empty set and took way 0 for thread 0. Key L then
       missed in the same set, also took way 0, and was written there. Thread
       1 calls into K at edge -2 and thread 0 ends its K context at edge 1.
       Thread 1's compare in cycle 1 finds K nowhere, because thread 0's
       update sits in the collector's output register, neither open nor
       queued. Thread 1 takes way 1 as victim, and K is written to ways 0 and
       1.
     - Medium
     - The collector's output register is compared as the newest pending
       update, unless the full queue drops it (block specification section
       5.4). Lookups still read the lowest matching way, so no deltas are
       merged, but the duplicate wastes a way and breaks the check that no set
       holds a tag twice.
     - ``+test=case +case=review`` (one thread ends a context while another looks up
       its key, at every spacing from 0 to 4 cycles), ``+test=case +case=random1``
   * - 15
     - Ways 0, 1 and 3 of a set hold other keys at confidence 3, and thread 0
       holds a hit on key K in way 2. Key L misses in the same set, takes way
       2 as the lowest-confidence victim and replaces K. An older
       open context then writes its own key into way 0 with confidence 1.
       Thread 2 looks up K and finds it nowhere, because only miss contexts
       were compared, and takes way 0. Both contexts end, and K is written to
       ways 0 and 2.
     - Medium
     - Every open context that holds a result, hit or miss, is compared as an
       open context. A match on a context whose way no longer holds the key is
       a miss for the burst generator.
     - ``+test=case +case=review``, ``+test=case +case=random1`` (check that no set holds a tag
       twice)
   * - 16
     - ``hresetn`` rises just before an ``hclk`` edge, and the fabric starts a
       CTRL write at that edge. ``fabric_reset`` stays high for two more
       edges, so the block keeps ``hreadyout`` high, answers OKAY and drops the
       write.
     - Medium
     - An address phase sampled while ``fabric_reset`` is high is answered
       with ERROR. The fabric must drive IDLE while ``hresetn`` is low.
     - ``+test=resets`` (access in the first cycle after ``hresetn``
       rises gets ERROR and has no effect)
   * - 17
     - A CTRL write has raised its request when ``rst_n`` falls for 6 cycles.
       The fabric side sees the core's reset state, drops the request and
       answers ERROR, but ``core_reset`` can fall before the dropped request
       reaches the core's synchronizer, and the core performs the write after
       its reset.
     - Medium
     - The core reset must be at least 16 cycles long. The paths that it must
       clear need 11.
     - ``+test=resets`` (reset at 16 cycles in every cycle of a write
       handshake, no write answered with ERROR takes effect)
   * - 18
     - ``rst_n`` is first sampled low at edge e while the output buffer holds a
       request. ``l2_valid`` stays high through cycle e + 1, so the L2 takes a
       request at edge e + 2 from a buffer that is already in reset.
     - Low
     - ``l2_valid`` loads 0 at edge e + 1, as ``ev_ready`` and ``miss_ready``
       do.
     - ``+test=resets`` (``l2_valid`` low from edge e + 1)
   * - 19
     - The outline uses an estimate of 11,000 um2 of cells. About 24,600 scan
       flip-flops at 0.3645 um2 take 8,967 um2, which leaves 2,033 um2 for
       about 55,000 other cells, 0.037 um2 each and below the smallest
       inverter (0.044 um2).
     - Medium
     - The outline is fixed at RTL freeze from the measured area, as planned.
       The specification gives the expected range of 546 x 109 um to
       561 x 112 um, and the floorplan derives the outline from the
       synthesized area. The first synthesis measured 11,429 um2 of cells
       before the scan swap, and the outline of 539.6 x 105.8 um is derived
       from it.
     - Synthesis area report at RTL freeze, utilization check of the placed
       design
   * - 20
     - The ready outputs and the L2 output buffer closed one edge early by
       reading the first stage of the core reset synchronizer. A first stage
       that feeds logic can pass a metastable value straight into the ready
       flops and the output buffer.
     - Medium
     - The reset synchronizer's first stage feeds only its second. The second
       stage gives ``reset_early`` and a third flop the block reset, so the
       ports still close one edge before the logic is cleared.
     - Sign-off ``crossings`` on the routed layout, ``+test=resets``

2 Release 1.1 change
====================

The change of release 1.1 (``thread_prefetch_enable`` in CTRL bits 15:8, made
by a functional ECO) was reviewed in the same way, from the specification
change and the ECO plan alone. The table lists each fault found, with the same
columns as section 1.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 21
     - Software written for release 1.0 writes CTRL = 0x0000_0023 to set the
       threshold to 2, with bits 15:8 as 0. On release 1.1 this clears every
       thread's bit, and prefetching stops for all threads while HITS keeps
       counting.
     - High
     - No change to the field. Its polarity and reset value of 1 are those
       that the change asks for, so that a thread is enabled unless software
       masks it. The interface specification now states that every CTRL write
       sets all fields, that software must read and write back bits 15:8, and
       what a write of the 1.0 reset value does.
     - ``+test=registers`` (CTRL written with 0x0000_0000 and 0x0000_0021,
       values of release 1.0, reads back with bits 15:8 clear)
   * - 22
     - The ECO's cone finder classes nets by random simulation. The next state
       of ``read_data[15:8]`` differs from release 1.0 only for a performed
       read of CTRL, and the load enable of the new field only for a performed
       CTRL write, both rare under random values, so a changed cone could be
       taken as unchanged or matched to a wrong net.
     - High
     - A register whose cone reads a new register is taken as changed
       whatever the values say, and a net of the layout is reused only when
       its values and its registers, macros and ports agree. The ECO's final
       netlist is then proved equal to the resynthesized netlist by sign-off
       ``equiv`` and by ``make equiv-eco``.
     - Sign-off ``equiv`` and ``rtl`` of ``signoff/cgp_eco.toml``,
       ``make equiv-eco``
   * - 23
     - The register block lies about 80 um east of the table's hit register.
       New field flops placed at the register block, or new cones placed at
       the mean of all their pins (the core reset spans the strip), put long
       unbuffered wires on the cycle-3 path into ``result_qualify`` and on the
       enable of the new flops. The first ECO layout missed setup by 280 ps.
     - High
     - New cells start at the mean of the centres of their nets, leaving out
       nets of more than 16 pins, so the field flops sit beside
       ``result_qualify``. Repair runs with the new cells in place and again
       after routing, with every other cell held.
     - Sign-off ``slack`` and ``electrical`` of ``signoff/cgp_eco.toml``
       (runs/r11_eco.rst)
   * - 24
     - The field rows said that hits "in cycle 4" are not sent on after a
       write, while the text below them and the table of section 4 let a hit
       loaded at the write's edge enter the burst generator. The edge table
       put hit qualification in the cycle before edge 5, although the hit
       register samples the fields at edge 4.
     - Medium
     - The rows now speak of hits loaded into the hit register after the
       write, and the edge table puts hit qualification before edge 4. The
       behaviour of release 1.0 is unchanged.
     - ``+test=case +case=stack,race`` (the race case)
   * - 25
     - The testbench sees only the AHB side, and the core edge W at which a
       write is performed has two possible values, so a hit whose edge 4 lies
       in that window has two legal outcomes.
     - Medium
     - The interface specification gives the window (the third or the fourth
       ``clk`` edge after ``req`` rises) and the rule that one W must explain
       every hit of the write.
     - ``+test=case +case=stack,race`` (hits on consecutive edges across the
       write, one switch from the old outcome to the new)
   * - 26
     - The frozen list excepts only added registers and removed cells, while
       the ECO also adds logic cells, port buffers, repair buffers and fill.
     - Medium
     - None needed for the added logic: the placement check holds only the
       start cells, and fill is not compared. The added registers are new
       clock sinks and are listed, with every removed gate and the one cell
       that repair resized and moved. The list is generated from the stage's
       record, and ``make eco-frozen-check`` fails if it differs.
     - Sign-off ``frozen`` of ``signoff/cgp_eco.toml``
   * - 27
     - A new field flop hung on the clock net of a register behind a clock
       gate would miss its reset while the gate is closed, and read a random
       value after reset.
     - Medium
     - Each new register takes the nearest leaf of its clock that no clock
       gate drives.
     - Own four-state reset check and ``+test=registers`` on the ECO's
       netlists (sign-off ``gatesim``)
   * - 28
     - A new register stitched next to a synchronizer stage would give that
       stage a second load. One new register in each core chain would extend
       the functional output of a distant flop to it.
     - Medium
     - The new registers of each clock go into one chain as one segment, ahead
       of a flop whose chain predecessor is neither a synchronizer's first
       stage nor its functional source. Chain 0 grows by 8 (1,595) and chain 15
       by 8; the design specification gives the lengths.
     - ``make eco-own-checks`` (scan shift through every chain), sign-off
       ``crossings``
   * - 29
     - The ID register reads the same value on both releases, so software
       cannot tell them apart by ID.
     - Medium
     - No change to ID, which the change request leaves alone. Writing CTRL
       with bits 15:8 set and reading it back tells the releases apart, as
       the interface specification now says.
     - ``+test=registers``
   * - 30
     - The outcome of a write at the edge of a hit left out the threshold, and
       "qualifying" meant the threshold alone in one place and all three
       conditions in another.
     - Low
     - A qualifying hit is defined once, with the threshold, both enables and
       the values from before the write.
     - ``+test=case +case=stack,race``
   * - 31
     - The new write-data bits end on new flops in the ``clk`` domain, which
       a constraint naming the 1.0 destinations would miss.
     - Low
     - None needed. The constraints bound every ``hclk`` to ``clk`` path by
       clock, and sign-off ``crossings`` takes ``u_regs.request_wdata`` as a
       bus, every bit included.
     - Sign-off ``slack`` and ``crossings``
   * - 32
     - Lines of a masked thread already in the filter stage, the prefetch
       queue or the output buffer are still issued, which "the thread's new
       hits" did not say.
     - Low
     - The field row and the qualification paragraph say so.
     - ``+test=case +case=review,mask``

3 Release 1.2 change
====================

The plans of release 1.2 (the spare plan, the revision field and the ECO plan)
were reviewed from those documents alone, without the scripts or the layout,
by working three plausible metal-only fixes through them and by looking for
what the stage could change unseen. The table lists each finding with the same
columns as section 1. The runs named in the last column are recorded in
``runs/r12_spares.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 33
     - The reach of 23.8 um spends the whole stage budget of 28.4 ps on the
       spare's output wire. A spare cut into a net also adds its own delay
       and a second wire from the old driver, which leaves about 6 to 8 um
       on a path with no slack.
     - High
     - No change to the reach. A metal fix goes onto paths with slack, and
       the reach is the distance a spare can sit from the register whose
       logic it changes on a typical control path. The measured slack of the
       4,168 control endpoints supports that: 86% have more than one stage
       budget and 63% more than two, with the median at 115 ps. The arbiter
       (median 38 ps) and collector (55 ps) are the exceptions, and the plan
       says that a fix on their near-critical paths may need the base
       layers.
     - ``make eco12-spare-timing``, control slack by unit (run P2)
   * - 34
     - A 32-bit counter that must saturate needs about 31 gates in five
       levels near one counter, on the design's worst path.
     - Medium
     - The plan states the size of fix that it serves: a few gates and one
       flop near any register, up to about 30 gates where several clusters
       lie within the reach. A wide fix on a critical path needs the base
       layers.
     - ``doc/spares.rst``, section 8
   * - 35
     - A new CTRL enable bit with reset and read-back needs four inverters
       against three in a cluster, and its wire to the consumer may run far.
     - Low
     - No change to the contents. The ten clusters of the register block lie
       about 8 um apart, so such a fix takes two of them, and a long wire is
       repeated with the buffers of the clusters along its way.
     - ``make check-spares``, spares by unit (run P2)
   * - 36
     - A per-thread qualifier on a request valid needs two or three arbiter
       clusters and adds two stages to a handshake path with little slack.
     - Low
     - Stated as a limit of the plan, together with finding 33.
     - ``make eco12-spare-timing`` (arbiter slack, run P2)
   * - 37
     - Too few ``hclk`` flops for a new crossing, and a spare used as a
       synchronizer's first stage would still drive its chain link.
     - Medium
     - The five clusters under the register block hold two ``hclk`` flops
       each and every cluster one ``clk`` flop, so a new two-stage
       synchronizer takes two neighbouring clusters. A spare that becomes a
       first stage must have its link moved to the next flop in metal, which
       the plan states.
     - ``make check-spares``, flops by clock (run P2)
   * - 38
     - Inserting a spare flop moves the SI load on its predecessor's QN net,
       which is functional, so that net is rerouted and the predecessor
       loses slack.
     - Medium
     - Accepted and measured. No predecessor falls below 37 ps of setup
       slack. The worst loss, 95 ps on ``u_regs.request_wdata[4]`` (an
       ``hclk`` register with 454 ps left), comes from a 47 um SI wire.
       Existing scan buffers keep their loads, because the spare takes the
       net at the link's SI pin.
     - ``make eco12-spare-timing``, predecessors (runs P1, P2); sign-off
       ``slack``
   * - 39
     - Spare flops in the gated east stacks hang long stubs on one ungated
       leaf. The first layout put seven on one leaf, which raised the slew
       at their clock pins to 84 ps at SS and moved the 14 flops already on
       it by 25 ps, where limited repair cannot mend the tree.
     - High
     - A cluster holds a flop only where an ungated leaf of its clock lies
       within the reach, which leaves the ten clusters over the gated stacks
       without one, and a leaf that already carries a spare flop counts one
       reach farther away. A clock gate's input was tried as the clock and
       dropped, because it runs about 100 ps ahead of the leaves.
     - ``make eco12-spare-timing``, spare clocks (runs P1, P2); sign-off
       ``clocks``; ``make check-spares``
   * - 40
     - A later fix that uses a spare flop on another leaf than the logic it
       serves may see skew that needs a hold cell, and the clusters hold
       none.
     - Low
     - No hold cell in the clusters. A buffer of the cluster serves as a
       delay, and the skew of each spare flop against its 20 nearest
       registers is reported.
     - ``make eco12-spare-timing``, skew to neighbours (run P2)
   * - 41
     - The spare check passed a flop hanging off its chain or in a chain of
       the other clock, measured only the cluster centroid, and did not look
       at the revision cells.
     - Medium
     - The check traces every chain, places each spare flop between its
       recorded neighbours in a chain of its clock, measures every spare
       cell from its centroid and every register from the nearest spare flop
       of its clock, and checks the 16 revision cells.
     - ``tests/test_checks.py`` (twelve bad layouts), ``make check-spares``
   * - 42
     - Cells placed one by one can spread far from the cluster's centre.
     - Low
     - Bounded by the check at 5.40 um, the plan's window and legalization
       margin.
     - ``make check-spares`` (run P2)
   * - 43
     - The frozen exceptions are generated from the stage's own record, so a
       wrong change would list itself.
     - Medium
     - The spare flops in the table are checked against the plan by
       ``make check-spares``, which finds every planned flop in its chain and
       no other, and the removed cells are counted against the cone's ceiling
       by sign-off ``goals``. An unplanned change to an existing cell would
       show as a ``changed_cell`` line, and there is none.
     - Sign-off ``frozen`` and ``goals``, ``make check-spares`` (run P2)
   * - 44
     - The equivalence of the layout netlist, with 136 extra flops and about
       2,300 open gates, is not planned.
     - Medium
     - The routed netlist is proved equal to the patched RTL with scan enable
       held low and the scan outputs left out.
     - ``make equiv-eco12``, sign-off ``equiv`` (runs P1, P2)
   * - 45
     - The unused half of each revision pair has no load and could be swept
       away as a dead gate.
     - Medium
     - The stage adds the unused halves after the sweep and locks both
       halves, and the check requires 16 cells in 8 abutting pairs.
     - ``make check-spares``, revision cells (run P2)
   * - 46
     - The read path of a revision bit held at 0 is cut by the constant and
       never timed, so a later flip makes an untimed path live.
     - Low
     - Accepted. The bits held at 1 read through the same select net, and
       their paths meet setup with 59 ps or more. A later release times its
       own flip at sign-off.
     - ``make eco12-spare-timing``, revision paths (run P2)
   * - 47
     - "One connection in metal" is a cut and a new wire, on M1 to M2 at
       least.
     - Low
     - The interface specification says that the output connection moves
       from one cell of the pair to the other, which is a change of the
       lowest metal and via layers only.
     - Review of ``doc/interface.rst``, section 3.4
   * - 48
     - A tie net drives 32 to 34 inputs, and repair could buffer it.
     - Low
     - Tie nets of spares and revision cells are held from repair. No limit
       applies to their fanout or capacitance, since neither the Liberty nor
       the SDC sets one, and their slew is at most 16 ps.
     - ``make eco12-spare-timing``, tie nets; ``make check-spares``, largest
       tie fanout (run P2)
   * - 49
     - A later fix cannot add antenna diodes.
     - Low
     - No change. The kit has no antenna rules, and sign-off ``antenna``
       finds nothing to judge.
     - Sign-off ``antenna`` (not applicable)
   * - 50
     - The size ceilings are deferred to the run record.
     - Low
     - They are derived in the sign-off configuration's comment and in the
       run record, before the stage first ran with the full plan.
     - Sign-off ``goals`` (runs P1, P2)
   * - 51
     - The chain lengths grow unevenly and the spares add untestable faults.
     - Low
     - The scan check reports every chain's length, and the longest ``clk``
       chain grows from 1,595 to 1,614 flops. The tied
       spares' faults are left to the test program, which is outside the
       block's hand-off.
     - ``make eco12-own-checks``, scan (run P2)
   * - 52
     - ``BLOCK_ID`` is narrowed from 32 to 24 bits under the same name.
     - Low
     - Its only user is the ID read, which concatenates it with the revision
       field.
     - Sign-off ``design`` (lint), ``+test=registers``
   * - 53
     - The spare area adds to 255.33 um2, not 255.32 um2.
     - Low
     - A rounding of the sum of two rounded figures. The share stays 1.73%.
     - None needed

4 Release 1.3 change
====================

The plan of release 1.3 (``doc/eco_13.rst``), the change, the spare map's
report and the specification of STATUS bit 1 were reviewed from those
documents alone, without the scripts or the layout, by working the function
through the mapped gates, the edge arithmetic and the resets, and by
recomputing the budgets. The table lists each finding with the same columns
as section 1. The runs named in the last column are recorded in
``runs/r13_metal.rst``.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 54
     - The claim that the change keeps off M6 is shown only for the 22 nets
       that it reads. The flop's scan link, the revision net and the 12 tie
       nets lose their wires too, and one of them on M6 would change a held
       mask while the count of rerouted nets stays at the ceiling.
     - Medium
     - The map now reads the layers of all 36 existing nets of the change
       and stops if any has a wire on M6 or above. All lie on M3 to M5.
       Sign-off compares V5 to M9 and the base layers with release 1.2.
     - ``make eco13-layout`` (map report), sign-off ``frozen`` (run e13a)
   * - 55
     - Hold is reported only at SS. Fourteen of the slot paths cross clock
       leaves, and at FF their margin could shrink to about 11 ps.
     - Medium
     - Sign-off times hold at every corner and in both modes for every
       endpoint, the new ones included.
     - Sign-off ``slack`` (runs sl13, e13a)
   * - 56
     - The existing paths through the 16 slot nets and the other tapped
       nets take new loads and are not timed by the plan.
     - Medium
     - The same sign-off check times every path of the layout. Its worst
       setup and hold slacks are given in the run record against those of
       release 1.2.
     - Sign-off ``slack`` (runs sl13, e13a)
   * - 57
     - The chains keep their order, but the used flop and the read data
       registers capture new values, so the test patterns of release 1.2
       fail on release 1.3.
     - Medium
     - Stated in the plan: the chip's patterns are generated again from the
       1.3 netlist. The project's own check shifts every chain of that
       netlist.
     - ``make eco13-own-checks``, scan (run L13)
   * - 58
     - Nothing checks the route of the changed nets before the splice, and
       the long status wire has no antenna check and no diode to fall back
       on.
     - Medium
     - The stage fails on a router marker, on an antenna violation of the
       changed nets (checked in the route session, 0 found) or on negative
       slack. The plan names a spare buffer as the fallback.
     - ``make eco13-layout``, sign-off ``routing`` and ``antenna`` (run
       e13a)
   * - 59
     - No equivalence check is named, and random patterns once took a
       register's D for its Q.
     - Medium
     - ``make equiv-eco13`` proves the routed netlist equal to the RTL of
       release 1.3, with the spare flop named as the RTL register.
       Sign-off's ``equiv`` and ``rtl`` check it too.
     - ``make equiv-eco13``, sign-off ``equiv`` (run e13a)
   * - 60
     - The drain wait of the firmware sequence counts six cycles for the
       hit queue where eight are needed, leaves out the burst generator,
       and names core cycles that firmware cannot count. No bench runs the
       sequence.
     - Medium
     - The text is corrected (eight cycles, the burst generator, 28
       ``hclk`` cycles). The wait of 64 core cycles still holds. The bound
       stays unmeasured and is an open point.
     - None (open point)
   * - 61
     - Section 3.5 said that a read at C + 2 returns 0 unless another slot
       is outstanding. A slot taken at C + 1 is outstanding and not seen.
     - Low
     - Reworded: a read at edge P returns 1 exactly when a slot was
       outstanding after edge P - 2.
     - Testbench, STATUS tests
   * - 62
     - The status wire has segments of 85 and 89 um against a rule of one
       repeater every 70 um, and its length is 298 um, not 250.
     - Low
     - The plan states the rule against the straight distance (276 um, four
       repeaters) and gives the true lengths, with the 60 um tap.
     - Stage timing (run L13), 210.8 ps of setup slack at SS
   * - 63
     - The estimates apply the rising drive of NAND2 and INV to NOR, AOI
       and OAI cells, and the buffer model is not documented.
     - Low
     - Documented. Doubling those cells' resistance adds 51 and 17 ps to
       the two estimates, which stay inside the window.
     - Stage timing (run L13)
   * - 64
     - The hold of the register to ``read_data[1]`` is shown as not timed,
       "not timed" in the taps table means not measured, "30 outputs and
       the flop's QN" reads as 31 nets, and the release 1.2 spare check
       fails on release 1.3.
     - Low
     - Corrected. The spare check of release 1.3 reads the change record
       (``make check-spares-13``).
     - ``make check-spares-13`` (run L13)

The review worked the following through and found them sound: the mapped
gates level by level against the RTL, the edge arithmetic of a slot taken,
freed, or freed and taken at one edge, a bad completion, each reset alone
and both together, the revision bit, the counts of spares and nets, the
repeater beyond the reach, the scan path of the used flop, and the cases in
which a request waits for a slot or for the output buffer during the
firmware sequence.

5 Release 2.0 grade
===================

The targets of the 1.25 GHz grade (``signoff/cgp_g125.limits.toml``), the
budgets of sections 11 and 12 of the specification and the routed layout of
the grade were reviewed against release 1.3. The arithmetic of the budgets
was recomputed by hand. The DEF of the grade was compared with that of
release 1.3 for outline, pins and macros, and its cells were counted by
threshold. Static timing was run on the routed netlist with parasitics
extracted from the final DEF with the kit's extraction rules, in mode
``func`` with ``constraints/cgp_g125_func.sdc``, at SS for setup and at FF
for hold. These are not the sign-off parasitics, so the slacks below are
estimates. The IR drop was only reasoned from the figures of release 1.3.
The layout was rebuilt once during the review, and every figure below is
from the later build.

The following held. The worst setup slack at SS is 30.6 ps and the worst
hold slack at SS is 14.7 ps. The table read reaches the read data register
with 112.7 ps of slack, and the cycle 1 address wire reaches the farthest
table column with 123.2 ps. The tightest input, ``l2_done_tag`` to the
tracker, has 45.9 ps of slack inside its 373.8 ps, and the event, miss and
``l2_ready`` inputs have 68.0, 72.5 and 60.9 ps. The port budgets of 12.3
add up (800 ps less the external delay and 26 ps give 415.2, 452.0 and
373.8 ps) and match the limits file and the constraints. The outline is
543.888 x 110.160 um (59,914.70 um2, within 59,915 um2), and the pin layers
and pin shapes are those of release 1.3. The 36 macros have the same
masters, names, positions and orientations as in release 1.3. Counting
logic and tie cells as standard cells and leaving out taps, decaps and
fillers, 17,793 of 80,763 cells (22.0%) are SLVT, against 32%. Counting
every placed cell, 34,723 of 200,367 (17.3%) are SLVT. The macro powers of
the limits are 1.4 and 0.9 mW scaled by 1.25 / 1.15 and rounded up. The
IR drop of 2.28% scales with frequency to about 2.48%, and the logic, at
17.9 mW of the 182.4 mW measured, would have to grow by about 40 mW to
reach 3%, so 3% remains credible.

The table lists each finding with the same columns as section 1.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 65
     - The grade does not drop into the slot of release 1.3. The outline,
       pin layers and pin shapes match, but 325 of the 335 pins are placed
       elsewhere, and the pin order differs on every edge (46 of 47 north
       pins, 102 of 108 south, 49 of 57 west and 106 of 123 east pins are
       out of place). East pins move by up to 98.6 um, and ``hclk`` is at
       y = 22.284 um instead of 10.380 um. The L2 pins span y = 29.4 to
       56.7 um instead of 53.6 to 62.6 um. Only ``clk``, ``rst_n``, the
       supplies and six other pins keep their places. The pins are
       ``PLACED``, not ``FIXED``, and two successive builds placed them
       differently.
     - High
     - The pin stage now ends by moving every signal pin to its place in the
       routed DEF of release 1.3 (``scripts/pin_copy.py``, grade step
       ``after_pins``), so outline, pin shapes and pin order are those of
       1.3.
     - Sign-off ``frozen`` (ports, pins, pin order, outline), run g2
   * - 66
     - The 556 ps left in cycles 2 and 5 count the macro read at 218 ps,
       but the constraints derate it to 239.8 ps. The budget also leaves
       out the clock of the macros, which arrives later than that of the
       registers that capture their data. At SS the filter macro
       ``u_macro1`` is clocked at 380.2 ps and its capturing arbiter
       register at 317.3 ps, and the table macro of bank 1, way 2 at
       400.8 ps against 329.5 ps. The room for the filter read, compare
       and arbitration is then 480.3 ps, not 556 ps. The path uses
       443.6 ps and has 36.7 ps of slack. The plan spends the skew toward
       the filter's capturing registers, but the tree as built skews
       62.9 ps the other way.
     - Medium
     - Section 12.4 now counts the derated read and the skew between a
       macro's clock and the capturing register, and the claim about the
       tree's skew toward the filter is taken out. The class keeps its
       slack in the routed layout.
     - Sign-off ``slack``, run g2; ``make g125-classes`` (``runs/r14_grade.rst``)
   * - 67
     - Hold into the table macros at FF is the worst in the block, 6.9 ps
       at ``wd_in[18]`` of bank 1, way 1, high half, whose clock arrives
       56.7 ps after that of the launching update queue register. The
       check rests on the macros' typical-only hold time of 50 ps, and the
       10% macro derate of the constraints applies to cell delays only,
       so neither the 50 ps hold nor the 50 ps setup is derated. A 10%
       larger hold time leaves 1.9 ps. Section 12.4 asks for hold at the
       fast corner only for registers given a later clock, not for macros.
       The miss inputs have 7.0 ps of hold slack at FF.
     - Medium
     - None in the layout, since the kit has only a typical macro view.
       Section 12.4 now asks for hold at the fast corner at every register
       and macro pin, and states that the macros' hold margin is an
       estimate. It stays an open point in the README.
     - Sign-off ``slack`` hold at FF, run g2
   * - 68
     - Section 12.3 says that every port path loses the same 8% as the
       internal paths. The time left inside the ports falls by 38.4, 41.6
       and 34.8 ps (8.5%, 8.4% and 8.5%), and the internal cycles lose
       69.565 ps, which is 8.8% of cycle 1 and 11.1% of cycles 2 and 5,
       because the uncertainty and the macro times do not scale. The
       373.8 ps of ``l2_done`` also hold two hold buffers (24.2 and
       22.5 ps on the worst path) that the zero minimum input delay calls
       for, which the list of what the budget must hold leaves out.
     - Low
     - Section 12.3 now gives the loss of the ports as 34.8 to 41.6 ps, about
       8.5%, and 12.4 gives that of the cycles as 8.8% and 11.1%. The hold
       buffers that the zero minimum delay calls for are repair's, and the
       l2_done path is timed with them.
     - Sign-off ``sdc`` and ``slack``, run g2
   * - 69
     - Section 12.4 says that every class of path with less than 79 ps of
       slack at 1.15 GHz no longer fits. A register-to-register path loses
       exactly 69.565 ps, so the bound is 69.565 ps. The 9.67 ps of the
       closing slack of release 1.3 does not enter it. Port paths lose
       only 34.8 to 41.6 ps, because their external delays shrink too.
     - Low
     - Section 12.4 now gives the bound of 69.565 ps for paths between
       registers and says that port paths lose less.
     - Text only, recomputed from the limits
   * - 70
     - Section 12.4 gives no budget for cycle 4, the filter address from
       the middle of the table zone to the filter macros (about 200 um,
       50 ps macro setup, 724 ps at 1.25 GHz), although its plan lists
       the wire. It is the tighter of the two macro address paths, with
       75.5 ps of slack at SS against 123.2 ps for the table.
     - Low
     - Section 12.4 now has a row for cycle 4 with its 50 ps setup and 724 ps
       left at 1.25 GHz.
     - Sign-off ``slack``, run g2

6 Release 2.1 power plan
========================

The power plan of release 2.1 (section 10.1 of the specification) was
reviewed twice against the limits of ``signoff/cgp_lp.limits.toml`` and the
targets of the block, by reading. The first reading, of the plan as first
drafted, found five faults (71 to 75), which were folded into the plan before
any RTL was written. A second reviewer, who had no part in the plan, then read
only the targets, the limits and section 10.1 and tried to break it (76 to
86). Each finding below gives the case, the change it led to and the test or
run that covers it. Figures of runs are from the run record R16.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 71
     - With every macro gated the block comes to about 98 mW, so a power goal
       of 125 mW would still pass with four table pairs or the whole filter
       left ungated, and nothing else would see a gate held open.
     - High
     - The goal is 110 mW. An own check counts each macro's clock edges in
       the workload run of the routed netlist against its ``ce_in`` cycles,
       and section 10.1 predicts the duty with the reset sweep counted.
     - ``make check-gates-lp``, seen to fail on a netlist with one table gate
       held open and on release 2.0; ``power`` and ``goals`` of ``cgp_lp``
   * - 72
     - Gating the macro clock nets alone takes standard-cell power from 19.4
       to about 18.8 mW, so the 19.0 mW goal asks for no recovery and leaves
       0.2 mW for the cells that the gates bring.
     - Medium
     - The goal stays at 19.0 mW. Section 10.1 sets the project's own target
       at 18.0 mW from the breakdown of release 2.0 by cause, and release 2.1
       gates 4,808 register bits whose enables come from registers.
     - ``goals`` of ``cgp_lp``; breakdown and before-and-after table in R16
   * - 73
     - The tree stage joins each macro clock pin to a copy of its nearest leaf
       buffer. Behind a gate it finds none and leaves the pair on the
       ``ICGx1``: 50 fF against its 46 fF limit, about 530 ps of transition at
       SS against the macro's 227 ps table, and the macro clock 100 to 200 ps
       later than in release 2.0, which fails the filter read path and hold
       into the table macros at FF.
     - High
     - A clock buffer follows each gate beside the macro clock pins. The tree
       stage takes the gates off the tree and feeds each one level above the
       branch of its nearest leaf buffer (``flow/grade_lp.tcl``).
     - Sign-off ``slack``, ``electrical`` and ``clocks`` of ``cgp_lp``; macro
       clock arrival and hold at FF in R16
   * - 74
     - The filter's exact enable comes out of the burst and probe logic. Its
       gate sees the clock before the macro, so the clock-gating check loses
       that time against a design whose worst setup slack is +4.03 ps.
     - Medium
     - Each filter gate takes a superset built from registers: the sweep, a
       waiting insert of that macro, or a remaining line of the current burst
       entry that maps to it. It cost no clock edge over ``ce_in`` in the
       workload.
     - Sign-off ``slack`` of ``cgp_lp``; ``make check-gates-lp`` (0 extra
       edges on each filter macro)
   * - 75
     - Sign-off strips RTL assertions for mutants and runs none on netlists,
       and the locked description already holds twelve bench runs, so a
       mutant that holds a gate open can be answered neither by an assertion
       nor by a new bench run.
     - Medium
     - A surviving mutant is answered by an own check (a gate held open fails
       ``check-gates-lp``) or by an ``[[extra_bench]]``; the release bar does
       not count an extra bench. Open items are kept in ``signoff/pending``.
     - ``mutants`` of ``cgp_lp``; ``make check-gates-lp``
   * - 76
     - The filter gate opens on a remaining line of the burst's current
       entry. If a line were probed in the cycle after it left that set, its
       macro would be read on a closed gate and the line sent twice or
       dropped. An insert written without passing the insert buffer would
       have no term either.
     - Not a fault
     - The probe of a line and its chip enable come in the same cycle from
       the same current entry, so the term covers the probe in that cycle,
       and every filter write comes from the insert buffer, whose waiting
       lines are a term. The RTL assertion at every rising edge fails when
       the burst term is removed (workload run, 498 ns).
     - RTL assertion in all 12 bench runs; per-cycle count of
       ``check-gates-lp`` (late 0 on every filter macro)
   * - 77
     - A count of edges against ``ce_in`` cycles cannot tell which cycles
       matched. An enable that reaches the gate one cycle late gives equal
       totals while an access is lost, and for the filter extra edges can
       hide a lost access.
     - High
     - The check judges every cycle: at each falling edge of ``clk`` it
       counts a cycle with an access and no edge (late) and one with an edge
       and no access (surplus). A table macro must show equal totals, no late
       and no surplus cycle, a filter macro no late cycle and a surplus
       within the stated bound (0). A structural check of the 36 clock pins
       was not added.
     - ``check-gates-lp``, seen to fail on a copy of the routed netlist with
       one table gate's enable one cycle late, which the bench passes
   * - 78
     - If the tree builder balanced each gate's clock pin with the registers,
       the macro clock would arrive an ``ICGx1`` and a buffer delay (50 to
       80 ps at SS) later than in release 2.0, taken from the one-cycle read
       paths out of the macros.
     - High
     - The gates are in the RTL. The tree stage takes them off the tree and
       feeds each one level above the branch of its nearest leaf buffer. The
       arrival at each macro is compared with release 2.0 at SS and FF
       (``make macro-clock-lp``).
     - Sign-off ``slack`` of ``cgp_lp``; arrival table in R16
   * - 79
     - With the gate fed early, its enable must meet the gate's setup about
       an ``ICGx1`` and a buffer delay before the macro clock, an eighth of
       the period earlier than ``ce_in`` at the macro, and the plan gave no
       slack for the 20 enables.
     - Medium
     - Every enable comes from registers through a few gates. Sign-off times
       the clock-gating setup of all gates at SS.
     - Sign-off ``slack`` of ``cgp_lp`` (gating checks included)
   * - 80
     - The plan gives no arrival of the macro clock at FF, where a later
       clock can fail hold into the macro inputs, and the typical-only view
       overstates hold slack on paths from ``rd_out``.
     - Medium
     - Hold is repaired after the tree is final and timed at FF by sign-off;
       the FF arrival of each macro is in R16. The view remains typical only,
       so hold on paths from ``rd_out`` is an estimate, as sign-off notes.
     - Sign-off ``slack`` of ``cgp_lp``; arrival table in R16
   * - 81
     - Both power goals pass with gates held open: two table pairs of bank 2
       held open give about 108 mW and all four filter gates about 104 mW, and
       a mutant that ties one enable high changes no function.
     - Medium
     - The per-cycle check is two-sided: a surplus edge on a table macro
       fails it. A held-open gate is the answer to such a mutant.
     - ``check-gates-lp``, seen to fail on a copy with one table gate's
       enable tied high
   * - 82
     - The prediction holds only at the table activity of the workload. At
       the table's stated rate (one lookup and one update per cycle) the
       block would draw 122 to 141 mW, and 110 mW allows a mean table duty
       of about 26.5%.
     - Medium
     - Section 10.1 states that the figures rest on the workload run, reset
       and sweep included, whose duty it gives by group. No second power
       run at the table's stated rate was made.
     - Sign-off ``power`` on the workload; the higher rate is listed as not
       run in R16
   * - 83
     - The whole macro saving comes from edges with ``ce_in`` low, which the
       view charges in full. The figure is the view's, not an estimate for
       silicon.
     - Low
     - Section 10.1, the integration notes and R16 mark every macro figure as
       the view's and give the ungated figure of release 2.0 beside it.
     - Text
   * - 84
     - The cell figure of 18.8 mW before recovery leaves out the gates, their
       buffers and the gated nets, so it is at least 18.93 mW against the
       19.0 mW limit, and no recovery item has a figure.
     - Low
     - Measured, not estimated: with the macro gates alone the standard cells
       drew 18.33 mW (run lp1), and the register gates took them to the
       figure of R16.
     - ``goals`` of ``cgp_lp``; R16
   * - 85
     - An assertion sampled on a gated clock can never fire, and at the first
       edge of a random-start reset test the filter could show ``ce_in``
       with its superset low.
     - Not a fault
     - The assertion is sampled at the free-running ``clk``. Each filter
       superset contains that macro's chip enable as logic over the same
       registers in the same cycle, so it holds from any start state, and
       the ``resets`` run passes.
     - RTL assertion in all 12 bench runs
   * - 86
     - In the workload 84% of the table's duty outside the sweep is in
       bank 0, so two banks busy in one cycle are hardly exercised.
     - Low
     - The workload is part of the locked bench and is not changed. The
       table gate of each pair follows its own chip enable, whatever the
       bank mix. The duty of each bank is given in section 10.1.
     - ``check-gates-lp`` (each pair exact); ``table`` case of the bench

7 Examined and not raised
=========================

Two cases were examined and found to need no change. The update queue drops
about a quarter of the updates at one event per cycle with in-order service,
which is accepted and stated in the specification. Filter inserts compete with
probes for the single-port filter macros, which the insert buffer absorbs,
because probes also compare against it.

For release 2.1 the following were examined and need no change. The figures
of section 10.1 recompute from the run of release 2.0. For a table pair the
gate enable is the chip enable itself, so a lookup and a write in one bank in
one cycle, and a core reset asserted or released in any cycle of the sweep,
leave the two equal. During shift ``scan_en`` opens every gate as in release
2.0, and in a capture cycle a table gate follows ``ce_in``. Static drop
follows the fixed macro figures, which gating does not change, and the
standard cells move it by little. The new clock gates and buffers are far
inside the SLVT cap, and the port registers stay on their own leaves, so port
skew is judged by sign-off as before.

