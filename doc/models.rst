Protocol models
===============

We model-check the fault and replay protocols of the PFU with two Murphi models
under ``model/``, checked with Rumur. The message model follows faults, new-page
messages, entries and commands between the compute units, the slices, the top,
the log, the fault buffer and the driver, and any message that arrives where a
state does not expect it is an error. The pipeline model follows one slice's
lookup pipeline cycle by cycle with its way table, tracker, queue and replay
engine. Both are at the smallest sizes at which requests collide.

Each model carries a few rule variants, constants that are true for the rule the
specification states. Setting one to false brings back an earlier or looser rule,
and the model then fails with one of the counterexamples below. ``make model``
runs the models as they stand and ``make model-variants`` checks that every
variant still fails. Neither is part of CI.

Running
-------

``make model`` generates C with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16`` and runs each verifier pinned to four CPUs. It fails on any
error, deadlock, failed liveness property or cover that is never reached. Output
goes to ``build/model/``. The message model runs twice, once at its own sizes and
once with the small fault buffer listed in its sizes table.

.. list-table:: Measured runs (Rumur 2025.02.02, 4 threads)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Check time
     - Build time
   * - pfu_messages
     - 6,457,328
     - 28,628,208
     - 68 s
     - 31 s
   * - pfu_messages, small buffer
     - 3,542,580
     - 14,886,155
     - 36 s
     - 31 s
   * - pfu_pipeline
     - 3,147,175
     - 6,807,489
     - 118 s
     - 6 s

The check time of the pipeline model includes its liveness proof, which takes 85 s
of the 118 s. The build time is Rumur and the C compiler, and is long for the
message model because of its symmetry reduction. The whole of ``make model`` took
304 s and ``make model-variants`` 396 s. The states are 26 bytes (message model)
and 23 bytes (pipeline model).

Both models pass at their sizes with the rules that the specification states.
Each of the ten earlier or looser rules makes its model fail, as listed under
Counterexamples and bench cases. With one unit per link, the rule that lets replay
ready wait for fault ready did not fail, because the slice's replay register
absorbs one record and a unit holds only two requests. It fails with two units on
one link, which is the size its variant runs at.

Message model
-------------

``model/pfu_messages.m`` holds two slices, each with one compute unit that can
have two requests stalled at once. Both slices and both request tags are
symmetric and reduced as such.

- A unit faults on a page, offers the record on its fault link, and waits. On a
  replay it either finishes or faults again on the same page, and on a cancel it
  drops the request.
- A slice merges a record on an outstanding page, or opens the page and pushes a
  new-page message. It refuses records while its queue is full for a new page or
  while it applies a command. Its lookup is one step here.
- Each slice's message passes its channel station, and the arbiter grants any
  waiting station into the log.
- The log reads the filter for one message while the message ahead of it decides
  and writes, so a message can read a stale way. The filter has one set of one way,
  so a second page fills it and is logged without insertion.
- The log's clear drains the filter pipeline, clears matching entries and opens a
  drop window for each slice, which that slice's marker closes.
- The log stages each entry, and the AXI writer issues it with its own issue
  pointer, moves PUT on OKAY and stops on an error response. A write lands in the
  fault buffer when it issues, and an error response leaves its slot unwritten.
- The driver reads entries at GET, clears AXI errors and writes one command at a
  time (replay or cancel, by page or by ASID) for pages it has read. A cancel by
  ASID tears the address space down, and the driver reuses it later.
- The sequencer sends the clear, then the command to each slice in any order, and
  ends the command when every slice is done and every marker has reached the log.

Pages P and Q are in ASID A and page R in ASID B, and all three share the filter
set. Moves that touch nothing else (a message entering an empty station, the end
of a walk, the log's clear once its pipeline is empty, the end of a command) are
taken at once after every rule, which changes no outcome and keeps the state
count down.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Small buffer run
   * - SLICE_COUNT
     - 2
     - 2
   * - UNIT_COUNT (per slice)
     - 1
     - 1
   * - TAG_COUNT (requests per unit)
     - 2
     - 2
   * - FAULT_BUDGET (fault records in one run, all units)
     - 3
     - 3
   * - KEY_COUNT (pages)
     - 3
     - 3
   * - QUEUE_DEPTH
     - 1
     - 1
   * - STAGING_DEPTH
     - 2
     - 1
   * - BUFFER_SIZE (fault-buffer entries)
     - 3
     - 2
   * - AXI_OUTSTANDING
     - 2
     - 1
   * - ERROR_BUDGET (error responses in one run)
     - 1
     - 1

A queue of one entry plus the channel station gives each slice two messages in
flight before the log. At a queue of two the marker never waits for queue space
within three faults, and four faults ran past 34 million states in six minutes
without ending, so we kept three faults and a queue of one. The small buffer run
is the only size within the budget at which a marker waits behind a full staging
buffer while the fault buffer is full.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - How it is checked
   * - No fault is lost and nothing deadlocks
     - Every run ends with all requests answered and every queue, station and
       buffer empty. Any other state without a move is reported.
   * - Every outcome exactly once
     - A unit takes an outcome only for a stalled request, and the tracker and the
       unit agree on the stalled count.
   * - Per-unit order
     - A replay record never passes an older request of its unit that the same
       command covers, judged from the unit's own acceptance order.
   * - No stale filter entry (DR-3)
     - A duplicate is dropped only while an entry for its page is staged, in the
       buffer, or read and not yet commanded, or while a command that covers the
       page is running.
   * - Filter ways
     - A new page is written only into a free way (DR-7).
   * - No write between GET and PUT (DR-2)
     - Every write lands outside the slots the driver has yet to read.
   * - The driver reads only written entries
     - A slot between GET and PUT holds an entry whose write was answered OKAY.
   * - Table entries
     - Every listed request has a valid table entry, unless a running command has
       invalidated it and the walk is still to answer it.
   * - Unexpected markers
     - A marker reaches the log only while its slice's window is open.

Covers confirm that the runs reach a full fault buffer, an error response with a
later write outstanding, a marker waiting for queue space, a matching message in
an open window, two messages in the filter pipeline, a replayed request faulting
again, an address space torn down, and (small buffer run) a marker held back by a
full staging buffer and a full fault buffer.

The message model leaves out the following.

- The slice's pipeline, set-full and tracker-full stalls (see the pipeline model).
- The filter's second way. With one way the mask is checked as "write only into a
  free way", and a full set appears with two pages.
- FB_ENABLE low, FB_SIZE below 2, DECERR as distinct from SLVERR, and a command
  written while one is busy, since the driver never does so.
- Resets, clock domains, the register bridge and entry fields other than the page.
- The sharing of one fault link by the units of a group. With one unit per slice
  the unit's link is the group's link. The variant run with two units gives each
  its own link into the slice.
- Arbiter fairness. Any waiting station may be granted, which includes round-robin.
- The arbiter's output station, which is one more FIFO place.
- Timing. The model orders events and does not count cycles.
- The wait for the last replay record. A slice's part of a command ends with its
  walk, before the slice's last replay record has been taken.

Pipeline model
--------------

``model/pfu_pipeline.m`` is one slice, one clock cycle per rule. The inputs of a
cycle are the record on the fault link, ``page_ready`` on the new-page link and a
command from the top. Ready and the command port are registered.

- Stage A is a two-entry skid buffer behind a registered ready. R reads the way
  table, C holds the read data, M compares, and D merges, allocates or holds.
- A record reads the table before the writes of the records ahead of it land. The
  write of each record that commits at D is folded into the read data of every
  record behind it that has already read, which is the set and key equality of
  stage M, and into the record entering D as the one-cycle loop (the way that
  record took is then taken, and the same key is a hit).
- D holds on a full set, a full tracker, or a full queue for a new page, and the
  stages behind hold with it. A held record keeps what its first D cycle saw.
- The retry buffer holds every record from acceptance to commit, and commits leave
  it in acceptance order.
- A command stops acceptance and D commits nothing from the next cycle. The engine
  invalidates the matching ways, pushes its marker when the queue has room, walks
  the lists and answers every entry whose slot it invalidated or whose ASID
  matches. At done the pipeline is flushed and the retry buffer issues its records
  again, oldest first, before acceptance resumes. A command may arrive while that
  re-lookup is still issuing.
- The driver sees a page when its message leaves the queue and may command it.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Constant
     - Value
   * - RECORD_COUNT (records in one run)
     - 4
   * - UNIT_COUNT
     - 2
   * - KEY_COUNT (pages, two in ASID A, one in ASID B)
     - 3
   * - SET_COUNT
     - 1
   * - WAY_COUNT
     - 2
   * - TRACKER_SIZE
     - 2
   * - QUEUE_DEPTH
     - 1
   * - SKID_DEPTH
     - 2

.. list-table:: Pipeline model checks
   :header-rows: 1

   * - Check
     - How it is checked
   * - No two valid ways hold the same key
     - Invariant on the table, and an assertion that an allocation writes a free
       way.
   * - Every committed record is in its page's list with a valid table entry, or
       answered
     - Each listed entry's slot holds its key, unless the running command has
       invalidated that slot and its walk is still to come.
   * - No record lost or duplicated
     - Every accepted record is pending in the retry buffer, listed exactly once in
       its own unit's list, or answered. The walk never answers a record twice.
   * - Per-unit order
     - Records commit in acceptance order and each unit's list stays in acceptance
       order, so the walk answers a unit oldest first.
   * - The driver hears of every page
     - Every valid way's page is in the queue, has been seen by the driver, or is
       covered by the running command.
   * - No deadlock
     - Liveness: from every reachable state the slice can come to rest with every
       accepted record answered.

Covers confirm that the run reaches a record at D with its set full, with the
tracker full and with the queue full, a full skid buffer, a merge and a masked way
through the loop, a command with a record at each of R, C, M and D, a command
during re-lookup, and a walk with two records left to look up again.

The pipeline model leaves out the following.

- A second set. With one set every record ahead is in the same set, so the set
  equality flag is always true and a mask applied across sets would go unnoticed.
- The replay link and the unit's handshake. The walk answers all matching entries
  in one cycle.
- The by-ASID scan over 128 sets (one cycle here), the post-reset sweep, and the
  memory and flop layout of the tracker.
- The registered full flags are taken as exact. The RTL must register the tracker
  and queue full flags from their next state, or hold one cycle longer.

Decisions
---------

The plan and the interface specification left the points below open, or stated
them in a way that allowed more than one reading. We chose as follows, and the
models check the choice.

#. The comparison with the message just ahead in the log stands for that
   message's filter write and its outcome. Its write is bypassed into the next
   message's read (the way is taken, and the same key hits). Its key makes the next
   message a duplicate only if it was logged, with or without insertion, or was a
   duplicate itself. A message dropped in a clear window writes nothing and is not
   compared (MSG-4).
#. The filter classifies a message in this order: marker, clear window, duplicate,
   free way, full set.
#. The log takes a message only while staging has a slot for it and for every
   message already in the filter pipeline, and markers take a slot too. The filter
   pipeline then never waits, and neither does a clear.
#. A slice's walk starts after its marker has been pushed, as the plan orders it.
   A full queue therefore delays the walk, and a command's end can need
   fault-buffer space (MSG-5).
#. CMD_DONE is set only once every replay record of the command has been accepted
   on its link, as the interface specification states. The message model ends a
   slice's part of a command with its walk, so in the model the deadlock of a
   replay ready that waits for fault ready needs two units on one link at our
   sizes (MSG-3).
#. To tear an address space down, the driver stops its units so that none still
   offers a fault on it, and then cancels by ASID. It discards entries for that
   ASID until it reuses the ASID, which it does only after CMD_DONE. A fault still
   on a link would be accepted after the walk and never answered, and a slice
   would keep its page outstanding into the reuse.
#. After an error response PUT and staging do not move, later responses are only
   counted, and the driver's clear takes effect once nothing is outstanding
   (MSG-6). The full test uses the issue pointer (MSG-7).
#. While D holds, every stage behind it holds, and the equality flags travel with
   the records, so a stall does not age them. The ingress takes the one record
   that arrives under the registered ready into its skid entry.
#. A record held at D keeps the result of its first D cycle, including the way of
   the record just ahead (PL-3).
#. "Equality flags cleared" at re-lookup means the flags of the flushed pass are
   dropped. Records looked up again compare with each other exactly like new
   records (PL-2).
#. A record at D in the cycle that the command arrives still commits. A record
   offered in that cycle is accepted, since ready was already high, and is looked
   up after done.
#. A command may arrive while re-lookup is still issuing. Its done flushes again
   and re-lookup starts over from the oldest uncommitted record.
#. The walk matches an entry by the slot it recorded at commit, or by ASID. It
   does not compare keys.
#. A duplicate may be dropped while a command that covers its page runs, between
   the log's clear and the slice's walk, because the walk answers its request
   (MB-2).

Counterexamples and bench cases
-------------------------------

Each case below is written as steps at the ports of ``pfu_top``. P and Q are pages
of ASID A and R a page of ASID B, chosen in one filter set (for example ASID 7 with
VPN 0x0000 and 0x0101, ASID 8 with VPN 0x000F). Where the real 2-way filter must
be full, two further pages of that set are logged first. The pipeline cases need
pages of one slice set instead (for example ASID 7 with VPN 0x0000 and 0x0081).
"Unit 0" is on link 0 and "unit 4" on link 1. Every case expects each request to get exactly one outcome, the
entries to follow the rules above, and CMD_DONE to set.

Met while building the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These were faults in a first draft of a model's checks, not in the design. Each
still marks a corner that the bench must reach.

**MB-1.** A walk over invalidated slots.

#. Units 0 and 1 fault on P, both accepted in slice 0.
#. Read P's entry and write a replay of P.
#. Expect one replay record for each unit and CMD_DONE.
#. Unit 0 faults on P again. Expect a new entry for P, since its way was freed.

**MB-2.** A duplicate dropped while its command runs.

#. Fill the fault buffer and hold AXI ``awready`` low so that staging fills and
   the log stops taking messages.
#. Units 0 and 4 fault on P in the same cycle.
#. Release AXI until P's first entry is written, read it, and write a replay of
   P while slice 1's message for P is still in the channel.
#. Keep reading entries. Expect exactly one entry for P and one replay record for
   each of units 0 and 4.

Found with the earlier rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**MSG-1.** A message in the channel across a cancel by ASID (``LOG_MARKERS``, DR-3).
The model fails with "fault dropped by a stale filter entry".

#. Units 0 and 4 fault on R. Slice 1's message is logged and its entry written,
   while slice 0's message is held in the channel (slice 0's queue backed up
   behind a full staging buffer).
#. Read R's entry. Stop the units of ASID B, then cancel ASID B, reading and
   discarding ASID B entries while the command runs. Expect cancels for both R
   requests.
#. Slice 0's old message reaches the log inside slice 0's window and is dropped.
#. After CMD_DONE, reuse ASID B and let unit 4 fault on R. Expect a new entry for
   R and its replay. Under the earlier rule the old message was inserted after
   the clear, the new fault is dropped as a duplicate, and unit 4 stalls.

**MSG-2.** Two new pages of one filter set back to back (``LOG_WRITE_BYPASS``,
DR-7). The model fails with "filter write overwrites a valid way".

#. Log a page S of the filter set and leave it uncommanded, so one way is taken.
#. Units 0 and 4 fault on R and P in the same cycle, so that the two messages
   reach the log one slot apart.
#. Unit 8 then faults on R and on P. S and R fill the set, so P is logged without
   insertion and unit 8's P is logged again. Expect one entry for R and two for P.
   Under the earlier rule P overwrites R's way and R is logged a second time.

**MSG-3.** Replay ready waiting for fault ready (``REPLAY_READY_INDEPENDENT``, two
units on one link). The model deadlocks.

#. Unit 1 faults on P and unit 0 on Q, both accepted in slice 0. Read P's entry.
#. Cancel P. While slice 0 walks, unit 1 offers a fault on R, which the slice
   refuses, and keeps it valid. The cancel for unit 1 leaves on ``replay0``, and
   in the model the slice's part ends while it still waits there. CMD_DONE is set
   only once it has been accepted.
#. Read Q's entry and replay Q. The replay for unit 0 leaves behind unit 1's
   cancel.
#. With replay ready held high throughout, expect both records, two CMD_DONE
   and then acceptance of unit 1's fault on R. A unit model that lowers replay
   ready while its fault is refused hangs at the second command.

**MSG-4.** The message ahead dropped in a clear window
(``LOG_AHEAD_SKIPS_CLEARED``). The model deadlocks with unit 4's request on R
stalled and no entry for it.

#. Units 0 and 4 fault on R. Slice 1's message is logged first and slice 0's is
   held in the channel.
#. Read R's entry and replay ASID B.
#. Unit 4 faults on R again as soon as it is replayed, so slice 1 opens R anew
   behind its marker.
#. Release the channel so that slice 0's old R message, dropped in its window,
   reaches the log directly ahead of slice 1's new R message.
#. Expect a new entry for R and a second replay that answers unit 4. Under the
   earlier rule the new message is taken as a duplicate of the one ahead.

**MSG-5.** A driver that waits for CMD_DONE before reading
(``DRIVER_READS_WHILE_BUSY``, small buffer). The model deadlocks.

#. Set FB_SIZE to 2, so one entry can wait for the driver. Unit 4 faults on R and
   then on P.
#. R's entry is written. Read it. P's entry then fills the buffer.
#. Fill staging with new pages from the other links until the log stops taking
   messages, then replay R.
#. Unit 0 faults on R as slice 0 finishes its part, so its new message goes into
   the log ahead of slice 1's marker, which now waits behind the full staging
   buffer.
#. Keep reading entries while busy. Expect CMD_DONE. A driver that waits for it
   first hangs.

**MSG-6.** An error response with a later write outstanding
(``PUT_HELD_AFTER_ERROR``). The model fails with "driver reads a slot that holds no
written entry".

#. Unit 4 faults on R and then P. Hold ``bvalid`` until both writes have issued.
#. Answer the first write SLVERR and the second OKAY.
#. Expect FB_PUT unchanged and AXI_ERROR set. Write 1 to INT_STATUS.AXI_ERROR.
#. Expect both entries written again from the failed one, PUT moving by two, and
   the driver reading R and then P once each.

**MSG-7.** The full test on PUT (``FULL_TEST_ON_ISSUE``, three writes outstanding).
The model deadlocks with three entries lost.

#. Set FB_SIZE to 3 with GET 0. Units 0 and 4 fault on Q and P so that three
   entries are logged, while ``bvalid`` is held low.
#. Expect only two writes to issue before the driver moves GET.
#. Answer OKAY. Expect PUT 2, and the third write only after GET moves. Under the
   earlier rule all three issue, PUT wraps onto GET and the buffer reads empty.

**PL-1.** A command with a record in flight (``RELOOKUP_AFTER_COMMAND``, DR-1). The
model fails with "every listed record has a valid table entry".

#. On link 0, unit 0 sends P in cycle 0, unit 1 sends Q in cycle 1 and unit 0
   sends P again in cycle 3.
#. A replay of P reaches slice 0 as the second P record enters D. Repeat with it
   at M, C and R, and with it held at D by a full queue.
#. Expect a replay for the first P record. The second is looked up again after
   the command, opens P anew, and a new entry for P follows CMD_DONE. A second
   replay of P answers it. Q is not touched. Under the earlier rule the second
   record merges into the invalidated way and stalls.

**PL-2.** Records looked up again back to back (``RELOOKUP_FLAGS``). The model fails
with "allocation overwrites a valid way".

#. On link 0, unit 0 sends R in cycle 0 and P in cycle 1, and unit 1 sends R in
   cycle 2.
#. A replay of R reaches slice 0 while unit 1's R record is at D, and unit 0
   sends P again in that cycle.
#. A replay of P reaches slice 0 while the re-lookup after the first command is
   still issuing.
#. After the second CMD_DONE, unit 1's R and unit 0's second P are looked up
   again in consecutive cycles. Expect them in separate ways with one new entry
   each, and one replay record each for later replays of R and P.

**PL-3.** A held record and the way of the record ahead (``HOLD_KEEPS_LOOP``). The
model fails with "allocation overwrites a valid way".

#. Back slice 0's queue up to one entry short of full, with the log held by a
   full staging buffer.
#. Unit 0 sends R and then P, two new pages of one slice set, in consecutive
   cycles. R fills the queue, so P holds at D with R's way masked.
#. Release the log after a few cycles. Expect R and P in separate ways, one entry
   each, and a replay of R that answers only R's record.

A first draft of the message model also stopped on an arithmetic overflow in its
own pointer arithmetic, which needed no bench case.

Specification changes
---------------------

- State decision 1 for the log's comparison with the message just ahead, including
  that a message dropped in a clear window is not compared.
- State decision 6 as a driver rule in the integration notes, with the ASID
  teardown order.
- State decisions 8 to 12 in the slice section of the plan, in particular that
  re-looked-up records compare with each other and that a held record keeps the
  way of the record ahead.
- Name the models in the bench plan as covering DR-1, DR-2, DR-3 and DR-7.

Bench coverage
--------------

Every case above is driven from the ports by one of the bench runs, named by its
``+test`` value, and checked against the outcome that the interface specification
gives. The section of the run is in brackets.

.. list-table:: Counterexamples in the bench
   :header-rows: 1

   * - Case
     - Run
     - How
   * - MB-1
     - ``replay``
     - Several units of a link fault on one page, a replay by page answers each
       once, and units that fault again on replayed pages need new entries (per-unit
       order, fault again)
   * - MB-2
     - ``filter``
     - With AXI held and staging full, slice 1's message for P waits while P is
       replayed. One entry and one drop for P, both requests answered (window drops)
   * - MSG-1
     - ``filter``
     - ASID 7 pages queued behind a full staging buffer are cancelled, then faulted
       again from other links, and every one must be logged (ASID 7 queued in
       slice 2)
   * - MSG-2
     - ``filter``
     - P and Q of one filter set from two links, Q from 4 cycles before P to 4
       after, with and without a third page in the set. Entries and drops per page
       (P and Q in one set)
   * - MSG-3
     - ``replay``
     - Unit 1 offers R while slice 0 walks for a cancel of P and keeps it through a
       replay of Q, replay ready high. Both commands end and R is accepted after
       them (refused fault during a walk)
   * - MSG-4
     - ``filter``
     - As MB-2 for R with a replay of R's ASID, and unit 4 faults on R again once
       answered. Slice 0 had the last grant before the block, so its old message
       enters just ahead of slice 1's new one. Two entries and one drop for R, and a
       second replay answers unit 4 (window drops)
   * - MSG-5
     - ``full``
     - A replay with staging, a 16-entry buffer and slice 3's queue full, while the
       driver reads in batches (queue, staging and buffer full)
   * - MSG-6
     - ``axi_error``
     - SLVERR with later writes outstanding. PUT, STATUS and the stopped writer are
       checked, then the rewrites against the failed entries (SLVERR)
   * - MSG-7
     - ``full``
     - A 64-entry buffer with 40-cycle responses, every AW checked against the
       issue pointer and GET (DR-2 with 40-cycle responses)
   * - PL-1
     - ``command``
     - A second record on the page swept across a replay, reaching both outcomes,
       and a record behind one held at D (sweep of the second record, held at D)
   * - PL-2
     - ``command``
     - R, P and R one cycle apart swept across a replay of R. Later replays of R
       and of P must each answer their own page only (re-lookup of two new pages)
   * - PL-3
     - ``command``
     - Pairs of new pages of one slice set, with AXI held until a record holds for
       the full queue, in both alignments of the pairs. A replay of each first page
       near the hold must leave the second (held for the queue)

MB-2, MSG-3, MSG-4, PL-2 and PL-3 were added for this list, and the MSG-2 sweep
now runs over all nine offsets with a third page in the set as well. The ports do
not show which record met which, so the MSG-2, PL-2 and PL-3 cases sweep or shift
the timing. PL-2 confirms from the outcomes that R, P and R were all looked up
again after 9 of its 17 commands. MSG-4 relies on the round-robin order that the
plan gives the arbiter.
