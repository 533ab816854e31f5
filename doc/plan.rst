Page-fault unit plan
====================

The page-fault unit (PFU) takes faulting accesses from 16 compute units, merges
faults on pages that are already outstanding, filters duplicates between the four
unit groups and writes one 32-byte entry for each new page into a circular fault
buffer in memory. The driver reads the buffer, fixes the mappings and then replays
or cancels the stalled requests by page or by address-space ID (ASID). The chip
carries eight of these units. This document specifies one of them, in ASAP7 at
1.0 GHz, with its floorplan and clocking. What is seen at the ports and registers
is specified in *Page-fault unit interface*, and the rules for the chip around the
block are in *Page-fault unit integration notes*.

Sizes, coordinates, delays, currents and power figures in this document are first
estimates unless a run is named beside them. We replace them with measured figures
as the flow produces them. The kit's memory views are typical only, so every timing
and power figure that involves a memory stays an estimate even after it is measured.

Normal operation
----------------

- Each group of four compute units sends 96-bit fault records on its own
  valid/ready link. Link n feeds slice n, which takes one record per cycle.
- The slice looks the record's page up in its table of outstanding pages. A hit
  merges the request onto that page. A miss allocates a way and sends a new-page
  message through the slice's queue towards the log. In both cases the request is
  stored in the slice's replay tracker, on its unit's list, in arrival order.
- The top's arbiter passes one message every two cycles to the log. The log drops
  a message whose page another slice has already logged, builds a 32-byte entry for
  every other one and writes it to the fault buffer with one 256-bit AXI4 write.
- The driver reads the entries between GET and PUT. When it has fixed a mapping it
  writes a command to replay or cancel, by page or by ASID. The top first clears the
  log's filter for the command, then every slice invalidates the matching pages and
  sends a 32-bit replay record for each matching stalled request, per unit in
  arrival order. When all four slices have finished, the top raises CMD_DONE.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Own cells (first Yosys mapping)
     - Flops
     - Clock gates
     - Memories
   * - ``pfu_slice``
     - ``u_slice0`` to ``u_slice3``
     - 13,051 each
     - 6,693
     - 297
     - 4 x fakeregfile_128x64 (two-port), 1 x fakeram_256x64
   * - ``pfu_log``
     - ``u_log``
     - 3,020
     - 995
     - 5
     - 2 x fakeram_256x64, 1 x fakeram7_64x256
   * - ``pfu_top``
     - top
     - 4,460
     - 1,945
     - 29
     - ``u_sensor`` (droop_thermal_sensor, black box)

The counts come from a first Yosys mapping of the RTL onto the kit's cells, before
scan insertion, clock tree and repair, and the flow's synthesis counts replace
them. The unit comes to 4 x 13,051 + 3,020 + 4,460, about 60,000 cells, with 23
memories, and about 20,500 of those cells are unique logic. The requirements
estimated about 109,000 placed cells, of which about 49,000 unique. Counts there
are estimates, and the design is sized by its function, so we neither pad it nor
cut it. We plan with the measured figures instead, and the partition outlines and
the L below are resized from them. The slices and the log are hardened
partitions, instantiated with no parameter override.

The slice's new-page queue depth, ``QUEUE_DEPTH``, is the sizing parameter, with
16 to 28 accepted. The first mapping gave 11,261 cells at 16 entries, 12,493 at 24
and 13,051 at 28, so one entry of 97 flops costs about 150 cells. Every depth lies
well below the 20,000-cell estimate, so we set ``QUEUE_DEPTH`` to 28, the depth
nearest it, as the RTL's default. The slice's planned size is therefore about
13,000 own cells before scan and repair.

Every memory, clock gate and synchronizer sits behind a wrapper: ``sram_2p_128x64``,
``sram_1p_256x64``, ``sram_1p_64x256``, ``clock_gate`` (ICGx1), ``sync_cell`` and
``reset_sync``.

Records
-------

Three formats cross the ports. The fault record carries the virtual page number,
ASID, access type, unit ID and request tag. The replay record carries the request
tag, the unit within its group and the outcome. The fault-buffer entry carries the
fault record as received, the slice number and a 48-bit timestamp. Bit positions
are in *Page-fault unit interface*, section Records.

Inside the design the page key is the record's low 61 bits (page number and ASID).
A new-page message is the whole fault record plus a marker flag, and a marker is a
message with the flag set and a zero record.

Slice
-----

The slice looks up one record per cycle in a five-stage pipeline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - A
     - Link handshake, record into the ingress register
   * - R
     - 7-bit set index from the key hash, read of the four way memories at it,
       record into the retry buffer
   * - C
     - Read data from the memories and the key from the retry buffer, both
       registered
   * - M
     - Four 61-bit compares with the valid bits, registered, and set and key
       equality against the three records ahead
   * - D
     - A hit merges. A miss writes the first free way and pushes a new-page message.
       The request is appended to its unit's list.

A record reads the way memories before the writes of the records ahead of it have
landed, which is why stage M compares it with them. The one-cycle loop at D takes
the registered hit, or the same key as the record just ahead (which has merged or
allocated), and masks the way that record took out of the free ways. The loop
starts from registers and is a few gates deep.

A record holds at D when its set has no hit and no free way, or when the
registered tracker-full flag is set, or when it needs a way and the registered
queue-full flag is set. A merge needs no queue space. The stages behind a held
record wait with it, and the link's ready falls in the next cycle.

Ready is registered, so a record can still arrive in the cycle after it falls. The
ingress register and a 6-entry retry buffer form the skid buffer. Every record
enters the retry buffer in the cycle after acceptance and stays there until it
commits, and ready stays high only while the buffer has room for the records that
may still arrive.

A command changes the table under records that are already in the pipeline. From
the cycle after a command arrives, no record issues into the lookup and D commits
nothing. The command's start flushes stages C, M and D, with their equality flags,
and rewinds the retry buffer to its oldest record. After ``cmd_done`` every record
still in the retry buffer is issued again, oldest first, and ``fault_ready`` stays
low until the last of them has issued.

The way valid bits live in the memories. After every ``rst_n`` the slice sweeps its
128 sets with ready held low, so nothing survives a reset of the clk domain. A
command that arrives during the sweep starts when the sweep ends.

.. list-table:: Slice memory words
   :header-rows: 1

   * - Word
     - Bits
   * - Way word (fakeregfile_128x64)
     - [63] valid, [62:61] zero, [60:0] page key
   * - Tracker payload (fakeram_256x64)
     - [27:0] tag, [43:28] ASID, [50:44] set, [52:51] way, [54:53] unit,
       [63:55] zero

The replay tracker keeps each stalled request's tag, ASID, table slot and unit in
the 256x64 memory, written once per accepted record. The links of the four per-unit
lists and of the free list are a 256 x 8 flop array beside it, because a
single-port memory cannot write the new entry and the old tail's link in one cycle.
Heads, tails and counts are flops.

The new-page queue holds ``QUEUE_DEPTH`` messages in flops plus its output
register, which drives the registered valid/ready link on the slice's top edge. A
new page is in the output register 5 cycles after its acceptance.

The replay engine takes a command from the top and runs these steps:

#. Stop issue and commits from the cycle after the command arrives, then flush C,
   M and D and rewind the retry buffer. A write committed at D has landed by then,
   since D writes in the cycle it commits, and no held record is waited for.
#. Invalidate the matching ways, with one lookup for a page or a scan of the 128
   sets for an ASID. Both pass through the pipeline and invalidate at D.
#. Push a marker into the queue behind the messages already there, as soon as the
   queue has space. This runs in parallel with the walk.
#. Walk unit 0's list, then those of units 1, 2 and 3, each in arrival order. Each
   entry whose slot was invalidated, or whose ASID matches, leaves as a replay
   record with the command's outcome and returns to the free list. The others go
   back on their list in the same order.
#. Pulse ``cmd_done`` once the walk has ended, the marker is in the queue and the
   replay output register is empty. Then issue the held records again, oldest
   first, and resume acceptance after the last of them.

Log
---

- The ingress takes one message every two cycles from the top's arbiter, tagged
  with its slice number. A phase bit toggles from reset, and ``msg_ready`` is high
  only in odd cycles.
- A credit counter of 64 covers the messages in flight and the staged entries, and
  ``msg_ready`` stays low while all 64 are taken. A message therefore always has a
  staging slot, so the filter pipeline never waits, and neither does a clear.
- The duplicate filter is 2-way by 256 sets in the two 256x64 memories, one way in
  each. The filter word is laid out like the slice's way word. A message runs
  through four cycles, listed below.
- Each message is classified once, in C1, against that cycle's clear windows and
  clear key. A marker comes first, then a message in a clear window (cleared), then
  a duplicate, and any other message is logged. A new page takes a free way, with
  the way that the message just ahead took in the same set masked out.
- When both ways are full the page is logged without insertion, because a missed
  filter costs a second entry and never a lost fault. A message on the same page
  right behind it is still a duplicate, and any later one is logged again.
- After every ``rst_n`` the log sweeps its 256 sets with ready held low.
- The entry builder forms the 32-byte entry in C1 and stamps it with the cycle
  count. The count starts from the first clk edge at which the log's registered
  reset reads high.
- The staging buffer is the 64x256 memory used as a circular queue. It is written
  in odd cycles and read in even cycles.
- The AXI4 writer sends one beat per entry on a single ID, so responses return in
  order. It keeps an issue pointer apart from PUT, and frees a staging entry only
  when its OKAY response moves PUT. Up to 64 writes may be outstanding, a bound set
  by the staged entries.
- On an error response the writer stops issuing. Responses to the writes still
  outstanding arrive without moving PUT. ``err_active`` stays high until the
  driver's clear has arrived and nothing is outstanding, and then the issue pointer
  returns to PUT and the writer writes again from the failed entry.
- The clear port clears the matching filter entries, one set for a page or all 256
  sets for an ASID. From then on it drops every matching message from slice s
  until slice s's marker arrives. Those messages belong to requests that the
  slice's walk answers. The clear port never waits for the staging buffer or the
  AXI port.
- The clear scan starts at the first odd cycle with a clear pending and
  ``msg_ready`` low, so every message taken before it is ahead of the first probe.
  One probe per set takes two cycles, and ``clr_done`` follows ``clr_valid`` by
  about 6 cycles for a page and about 517 for an ASID.

.. list-table:: Log message pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - C0 (even)
     - Read of both filter ways at the message's set
   * - C1 (odd)
     - Compare with both ways and with the message just ahead, clear-window match,
       entry built
   * - D (even)
     - Decision, registered
   * - W (odd)
     - Filter write and staging write

Top
---

- Each slice's new-page link passes one skid-buffer station in the channel above
  it, then the 4:1 round-robin arbiter and its output station into the log.
- The replay sequencer takes a command from the register block, sends the clear to
  the log and waits for it to finish. It then sends the command to the four slices
  on one shared bus along the channel, with a station and a valid and done per
  slice, and waits for all four done pulses and all four markers at the log. A
  command written while one is busy is dropped and flagged. ``cmd_valid`` is high
  for one cycle per command, with ``cmd_cancel``, ``cmd_by_asid`` and ``cmd_key``
  valid in that cycle.
- The AHB-Lite slave runs on hclk. The register bridge crosses to clk with a
  four-phase request and acknowledge through two-flop synchronizers, with address,
  data and direction held stable. The held address, write data and direction
  (hclk side) and the read data (clk side) have no reset, because request and
  acknowledge alone say when they are valid. After its reset the hclk side raises
  no request until its synchronized acknowledge reads low.
- The hclk side keeps a flag that the clk domain is down. It is set at the first
  hclk edge after ``rst_n`` falls, through a synchronizer on the pin that asserts
  at once, and it clears only after the clk domain's registers are out of reset,
  through a synchronizer of the top's clk reset register. While it is set, every
  access ends with ERROR.
- The register block on clk holds the fault-buffer registers, the command, the
  interrupt registers, the sensor registers and the event counters.
- The sensor interface divides clk by 8 for the sample clock. The sample clock
  passes a clock gate after the divider, which holds it low while ``test_mode`` is
  1. That gate's enable is the inverse of ``test_mode`` and its test enable is
  tied low, since its purpose is to stop the clock in test. sns_clk is defined on
  the gate's output.
- The sensor's control inputs are launched from flops on the falling clk edge,
  500 ps before the sample edge. Its readings are captured on the first clk rising
  edge after the sample edge.
- SNS_DATA.VALID means that two samples have been taken with SNS_CTRL.ENABLE at 1,
  because the sensor samples only while its enable is 1. Clearing ENABLE clears
  VALID.
- The interrupt leaves as ``irq`` through a synchronizer on hclk.

Throughput and latency
----------------------

Each slice takes one record per cycle, so the four links take four records per
cycle while no command runs and no record holds at D. Three limits bound that
window, and the bench's ``records_per_cycle`` window is chosen inside them:

- A tracker holds 256 requests, so with no replay the rate lasts at most 256
  cycles. The window starts right after a replay has emptied the trackers.
- The log takes one message every two cycles, shared by four slices, so at full
  rate at most one record in eight per slice can open a new page.
- A set holds four pages, so no set may be given a fifth.

The log writes one entry every two cycles. At 32 bytes per entry and 1.0 GHz that
is 16 GB/s. To sustain it the writer needs as many writes outstanding as half the
response latency in cycles, so 20 at a 40-cycle response. The writer allows up to
64, one per staged entry. An entry holds its credit for about 10 cycles plus the
response latency, so the 64 credits sustain the rate up to a response latency of
about 115 cycles. The bench's ``entries_per_cycle`` is measured with new pages
always waiting and the slave always ready.

A new page with no contention reaches the log as counted below. The specification's
limit is 10 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where the record is
   * - 0
     - Accepted at A
   * - 1 to 4
     - Stages R, C, M and D
   * - 5
     - Queue's output register
   * - 6
     - Channel station
   * - 7
     - Arbiter's output station
   * - 8, or 9 when it waits for the log's slot
     - Log's ingress register

With ready links a command by page takes about 30 cycles plus one cycle per
tracker entry walked, so about 290 cycles with a full tracker. A command by ASID
adds the log's 256-set scan at two cycles per set and the slices' 128-set scan, for
about 670 cycles plus the walk, so about 930 with a full tracker. Both are first
estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - func
     - shift
   * - clk
     - port ``clk``
     - 1.000 ns
     - 5.000 ns
   * - hclk
     - port ``hclk``, asynchronous to clk
     - 2.000 ns
     - 5.000 ns
   * - sns_clk
     - clk divided by 8 in the top, reaching only the sensor's ``clk_sample``
     - 8.000 ns
     - held low, not defined

clk is the HBM3E pin rate of 8.0 Gb/s divided by 8. The two modes are func
(``test_mode`` 0, ``scan_en`` 0) and shift (``test_mode`` 1, ``scan_en`` 1), shift
at 200 MHz on both clk and hclk.

- Setup uncertainty is 30 ps and hold uncertainty 10 ps, in both modes.
- We derate cells and nets by 5% early and late, and the memories by 10%, since
  their views are typical only.
- Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF.
- sns_clk is a generated clock at the output of the gate after the divider.
- Every path between clk and hclk is bounded at 1.0 ns with no hold check. The held
  address, data and read data are stable for at least two destination cycles
  before they are sampled, so the bound leaves a cycle of margin.
- The sensor's outputs are captured on clk, at the first rising edge after the
  sample edge, as ordinary synchronous paths from sns_clk. They change at most
  600 ps after the sample edge, which leaves about 230 ps at SS once the sample
  clock's own delay of about 100 ps is counted.
- The nine control inputs are launched on the falling clk edge, 500 ps before the
  sample edge and 500 ps after the one before it. That covers their 200 ps setup
  and 100 ps hold at ``clk_sample`` with no exception and no hold buffers, once
  the sample edge reaches the sensor with the registers' clock latency. The
  sample gate drives the sensor's pin alone at the top of the gated tree, so the
  clock stage puts delay buffers between the gate and the pin until the pin's
  arrival is within 10 ps of the registers' mean at SS (route-5: four buffers,
  358.7 ps against 367.1 ps; without them 206 ps, and -6.9 ps of setup).

Clock latency and port budgets
------------------------------

Port budgets count from the mean clock arrival at the registers on port paths.
The tree's latency is therefore common to the outside clock and the port
registers, and it takes nothing from the budgets. What the ports need is a small
spread of the port registers about their mean, within the specification's
port-skew limit, and an insertion delay from our ``clk`` port that the chip
balances its own tree against, as the integration notes state. We plan that
delay from the port, trunk included, as follows.

.. list-table::
   :header-rows: 1

   * - clk latency at SS
     - Budget
   * - Trunk, from the ``clk`` port to each partition's clock pin (estimate)
     - 70 ps
   * - Partition, from its clock pin to its registers (run route-1)
     - 200 ps
   * - Total, from the ``clk`` port to every link, AXI and station register
     - 270 ps
   * - Spread of the port registers about their mean
     - 30 ps at most

The trunk runs about 280 um from the port to slices 0 and 3, in two segments of
about 140 um on M7 at double width. Each segment is a BUFx12f stage of about 30 ps
at SS and about 10 ps of wire, so the trunk needs 70 to 80 ps, and the shorter
branches are padded to the same arrival. This is the tightest figure of the budget,
and the first top placement with abstracts measures it.

The first plan gave the partition 80 ps, which the tree cannot reach. In the slice
three BUFx12 levels of about 35 ps reach 302 clock gates spread over 100 x 95 um,
and the gate and two levels under it add about 75 ps, so both partitions are
built to one target of 200 ps at SS by the placement estimate (the routed log
measured 177 ps mean, and sign-off read 199 ps). The abstracts carry the
target. The top's own clk registers sit on a branch delayed to the same 270 ps, so
stations and partition port registers meet within the 30 ps spread and
top-to-partition paths need little hold repair. The total is also the figure that
the chip team balances its own tree against.

The clock stage can only balance on placement estimates, and routed wires moved
the partitions' clock pins 35.5 ps apart (route-9). The routed top is therefore
balanced again on its extracted wires: delay buffers beside each partition's
clock pin bring its registers, reckoned as the pin's arrival plus the latency
behind the pin that the partition's view states, to within about one buffer of
the top's mean, and the port groups' delay chains are set to that mean
(route-10).

With the mean arrival as reference, the external delays split as follows.

.. list-table::
   :header-rows: 1

   * - Boundary
     - External delay
     - Top's share
     - Partition's input and output delay
     - Left inside the partition
   * - Fault and replay links (slices)
     - 550 ps
     - 50 ps
     - 600 ps
     - 370 ps
   * - AXI (log)
     - 350 ps
     - 100 ps
     - 450 ps
     - 520 ps
   * - Partition to top stations and register side
     - none
     - 500 ps
     - 500 ps
     - 470 ps
   * - Reset (``rst_n``)
     - none
     - 600 ps
     - 600 ps
     - 370 ps
   * - AHB and ``irq`` (top only, against hclk)
     - 900 ps
     - 1070 ps
     - none
     - none

The partition's share is the period less 30 ps of uncertainty less its input or
output delay. The top's share on the links covers a buffer and the few microns from
the bottom edge to the slice, on AXI the route across the top strip to the notch
edge with its port buffers, and on the reset its distribution from the
synchronizer. Minimum
input and output delays are 0 ps everywhere. An input then needs about 26 ps of
minimum delay (13.5 ps for the 5% derate on 270 ps, 10 ps of hold uncertainty and the
flop's hold time), which its port buffer and wire already give, and up to 30 ps more
at a port register late in the spread, which a few hold buffers cover.

Every partition port is registered inside it, except that a ready input may drive
a short enable into its output register. In shift the partitions give every port
2.5 ns, half the 5.0 ns shift clock, for the top's scan route across the outline,
and the top gives its scan, enable and reset ports 2.0 ns. The generated
*Partition port budgets* lists every group by mode.

Resets
------

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Each is asserted
asynchronously and released through ``reset_sync``. All other flops take a
synchronous reset, because ASAP7's scan flops have none. The top re-registers the
synchronized clk reset once and sends it to its own clk flops and to the
partitions. The slice takes it directly. The log registers it once more, and its
port handshake flops also take its reset pin, so its ready and valid outputs fall
as early as the slice's. Every clk flop takes the reset within 3 cycles of
``rst_n`` falling. The behaviour at the ports under each reset is in
*Page-fault unit interface*, section Resets.

Each minimum length below covers every clock, pipeline and handshake that the reset
must clear. A crossing through ``sync_cell`` takes up to three destination cycles,
one of them for a first flop that resolves late.

.. list-table:: rst_n, bridge chain in clk cycles
   :header-rows: 1

   * - Step
     - Cycles
   * - The pin sets the hclk side's clk-down flag at the next hclk edge (1 hclk)
     - 2
   * - The hclk side ends its access with ERROR and drops its request (1 hclk)
     - 2
   * - The dropped request crosses into clk, so the clk side reads it low before
       release and cannot take a stale request
     - 3
   * - In all
     - 7

Two other chains are shorter. The reset is taken by every clk flop within 3 cycles
through the top's and the log's registers. The divider holds the sample clock
low within the same 3 cycles and restarts it with a rising edge 4 cycles after it
leaves reset, so with 3 cycles of reset no interval between rising edges is shorter
than the 8-cycle sample period. A high phase cut short by the reset lasts at least
one clk cycle.

The bridge chain is the longest. We fix the minimum at 32 cycles, more than four
times that chain, which leaves room for another re-registering stage and covers
four whole sample periods.

.. list-table:: hresetn, in hclk cycles
   :header-rows: 1

   * - Chain
     - Cycles
   * - Reset reaches the request flop
     - 1
   * - The dropped request crosses into clk (3 clk) and the clk side drops its
       acknowledge (1 clk)
     - 2
   * - The dropped acknowledge crosses back to hclk
     - 3
   * - Handshake back to idle in all
     - 6

We fix the minimum at 8 hclk cycles, so at that length the handshake is idle at
release. The rule that the hclk side waits for its acknowledge to read low stays,
because that synchronizer has no reset.

After release the sweeps run with ready low. Counted from the ``rst_n`` pin,
``fault_ready`` rises at the 131st clk edge after release, which is 2 edges in the
synchronizer, 1 in the top's reset register and 128 for the sweep. The log
registers its reset once more and sweeps 256 sets, so ``msg_ready`` first rises at
the 261st edge, in an odd cycle. The limits that verification checks are 160 and
300 cycles.

Scan and clock gating
---------------------

Every flop is a scan flop (SDFHx1) except the two flops in each ``reset_sync``.
The nine flops that launch the sensor's control inputs on the falling clk edge are
SDFLx1.
The chains are split by clock and partition, and the top's scan ports are
``test_mode``, ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain (first Yosys mapping)
   * - 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - Slice n on chains 2n and 2n+1
     - about 3,350
   * - 8 and 9
     - ``u_log``
     - about 500
   * - 10
     - Top, clk
     - about 1,850
   * - 11
     - Top, hclk
     - about 90

Chain 10 starts on the nine falling-edge flops and then runs through the rising-edge
flops: a falling-edge flop behind a rising-edge one would take the same bit in the
same cycle, and a chain that ended on one would change ``scan_out`` half a cycle
before the tester's strobe (route-4 read -182.7 ps at ``scan_out[10]``).

The longest chain sets the shift time, about 17 us per load at 200 MHz. The RTL
ties each partition's ``scan_out`` to 0, and the flow stitches the chains. While
``test_mode`` is 1 the reset synchronizers pass the reset pins straight through,
every clock gate is open and the sample clock and sensor control inputs are held
at their reset values.

Wide register banks that load rarely sit behind ``clock_gate``: the queue entries,
the retry buffer, the rows of the link array, the pipeline and station registers,
the command copies and the bridge's held registers. The
gate's test enable is tied to ``test_mode``. No clock is gated with plain logic.

Floorplan
---------

The outline is an L around the neighbouring memory crossbar, whose port fills the
notch. Coordinates are in um from the lower left of the bounding box.

.. list-table::
   :header-rows: 1

   * - Object
     - As placed (run place-2 of the top)
   * - Outline
     - Bounding box 456.948 x 228.69 (1.998:1), 104,499 um2. Notch at the top
       right from x 274.158 and y 114.48, which is 40.0% of the width and 49.9% of
       the height. The L has 83,623 um2.
   * - ``u_slice0`` to ``u_slice3``
     - 103.14 x 98.28 each at y 5.13 and x 5.184, 119.664, 234.144 and 348.624,
       with 11.34 um channels between them
   * - Channel
     - y 103.41 to 114.48 (11.07 um) along the whole width, holding the stations,
       the arbiter and the AHB slave
   * - ``u_log``
     - 85.32 x 86.4 at (142.128, 115.2), 11.79 um above the slices, its AXI edge
       facing the notch across the top strip
   * - ``u_sensor``
     - 20 x 12 footprint at (248.832, 119.07), keep-out from 244.832 to 272.832 in
       x and 115.07 to 135.07 in y
   * - Top strip
     - between the log and the notch above the channel, holding the register
       block, the bridge's clk side and the sensor interface
   * - Upper arm
     - left of the log, carrying the top's grid and decap

The width is set by the row of four slices and their channels, and the 2:1 box
then fixes the height. The slice channels are 11.34 um so that the slices' M5
pins land on the top's tracks. A trial global route on M2 to M7 gave no overflow
in the 11.07 um channel (M4 at 6.7% and M6 at 6.1% usage). The top's own cells
take 1,368 um2 after placement. The log's lowest AXI pins face the sensor's
keep-out, so the top's AXI pins stand about 5.1 um higher than the log's, in the same
order, and the wires cross the keep-out on M6 and M7 only.

The sensor's footprint corner lies 7.0 um from the notch's inner corner
(274.158, 114.48) and its centre 18.6 um, inside the 30 um limit that the
thermal map sets. The keep-out's corner comes within 1.5 um of it. The
keep-out is the 20 x 12 footprint with its 4 um halo. It holds no cells, no M1 to
M5 signals and no core straps. Signals may cross it on M6 and M7.

The partitions' interiors follow the data flow. Macros are placed N or FN only,
because their pins are on M4 along one vertical edge, and they face the logic.

- Slice: the four way memories stand in pairs against the left and right edges,
  pins facing the centre, so the four reads meet the compare logic at equal
  distance. The tracker memory and the link array sit near the bottom edge beside
  the replay engine and the link port registers. The queue runs under the top edge,
  where the page link leaves.
- Log: the two filter memories fill the left edge, one in each corner, with their
  pins mirrored towards the filter logic. Their stacked height sets the log's
  86.4 um. The staging memory stands in the lower right corner with its pins
  towards the entry builder, and the AXI pins sit on the right edge above it, so
  the writer's paths do not cross the memory.

Pins and layers:

- Fault and replay pins are on the bottom edge in unit order, each group's 132 pins
  under its slice. ``clk`` and ``rst_n`` are on the bottom edge in the channel
  between ``u_slice1`` and ``u_slice2``.
- The 312 AXI pins are on the notch's vertical inner edge between y 136.8 and
  156.9, level with the log's AXI pins and alternating M4 and M6 as the log's do, so the 256-bit path runs straight across the top
  strip above the sensor and does not turn the notch corner.
- AHB, ``hclk``, ``hresetn`` and ``irq`` are on the notch's horizontal inner
  edge, within 55 um right of the inner corner, facing the crossbar. There the
  AHB slave's links to the register block share the channel past the sensor with
  the links of slices 2 and 3. While the log's fault-buffer pins faced that
  channel too, the top's global route overflowed it (``runs/route_3.rst``).
- Test pins are on the left edge.
- Pins on horizontal edges use M5 and pins on vertical edges use M6, at the top and
  in the partitions. The log's message, clear and marker ports are on its bottom edge,
  towards the arbiter in the channel; its fault-buffer, error and event ports are
  on its right edge above the AXI pins, towards the register block. On the
  bottom edge those turned the log's corner in the channel, where the top's
  global route kept 3,700 overflow; on the right edge it kept 17
  (``runs/route_3.rst``).
- Partitions route M1 to M6. The top routes M1 to M7 in its own area and M7 over
  the partitions. M8 and M9 carry power only.

The most congested spot is the channel beside the keep-out, where the page links
of slices 2 and 3 and the command bus pass to the arbiter. The 12 um channel has
437 horizontal tracks on M4 and M6 and carries about 280 wires there, so about 64%
of them are used. The AXI path crosses the 48 um top strip within a 62 um span,
which holds about 2,250 horizontal tracks on M4 and M6 for its 312 wires.

Area
----

We size each partition from the cell area of its first Yosys mapping at its
starting utilization, with utilization counted over cells and memories together.
The mapping uses plain flops of 0.36 um2, the same as the SDFHx1 (1.35 x 0.27 um)
that scan insertion puts in their place, so the flop area holds through scan. Its
logic cells average 0.11 to 0.12 um2. Buffers and repair take their area from the
space that the starting utilization leaves free.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
   * - fakeregfile_128x64
     - 8.36 x 33.6
     - 280.9
   * - fakeram_256x64
     - 16.72 x 42.0
     - 702.2
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1,556.1

.. list-table::
   :header-rows: 1

   * - First Yosys mapping (estimate)
     - Slice, ``QUEUE_DEPTH`` 28
     - Log
   * - Flops
     - 6,693 (2,048 list links, 2,716 queue bits, 618 retry-buffer bits, about
       1,300 pipeline, ingress, port and control bits)
     - 995 (message pipeline, entry, AXI data and address, pointers and
       timestamp)
   * - Flop area
     - 2,440 um2
     - 363 um2
   * - Logic cells and clock gates, and their area
     - 6,056 and 297, 805 um2
     - 2,017 and 5, 216 um2
   * - Memory area
     - 1,826 um2
     - 2,961 um2
   * - Total
     - 5,071 um2
     - 3,540 um2
   * - Outline and utilization
     - 103.14 x 98.28 die, 54.0% placed (run place-1)
     - 85.32 x 86.4 die, 52.0% placed (run place-1)

Both outlines are redone from the flow's synthesis, and the CI floorplan check
reads the starting utilization from the placed database.

Power and IR
------------

- The partitions have M1 and M2 followpin rails and M5 and M6 straps, with M5 over
  each memory to reach its M4 supply pins. Their M6 straps are their supply pins.
- The top has its own M1, M2, M5 and M6 grid in its areas, M8 and M9 straps, and M7
  straps that join M8 to the partitions' M6 pins at a pitch that leaves most M7
  tracks to signals.
- VDD and VSS bumps stand on a checkerboard, planned at 40 um, which gives each rail
  one bump per 3,200 um2. Each bump is modelled as source points on the M9 straps
  under its 16 um pad.
- The sensor's ``VDD_SENSOR`` comes from two dedicated bumps on M9 and M8, joined to
  no other net. One pad stands over the keep-out and the other at the nearest site
  above the sensor, over the top strip, joined by a dedicated strap. They take two
  sites of the checkerboard. A VSS bump stands at the site beside the sensor.

The static IR limit is 2% per rail, shared as 0.5% inside each partition and 1.5% at
the top, because the drops of the two levels add. At the sensor's supply pins the
limit is 1%. At the typical 0.7 V these are 14 mV, 3.5 mV, 10.5 mV and 7 mV. The
sensor draws 3 mA, so ``VDD_SENSOR`` needs under 2.3 ohm from bump to pin. Its VSS
is shared and joined in metal, and the bump beside it keeps the VSS drop at its pin
within the same 1%.

We take the memories at 4 mW (128x64), 6 mW (256x64) and 10 mW (64x256), so 22 mW
per slice and 22 mW in the log. Over a slice that is 2.3 W/mm2 from the memories
and about 3 W/mm2 with logic. The smaller log reaches 3.2 W/mm2 from its memories
alone, so it is the densest load. Scaled from this kit's measured grids, a plain
40 um checkerboard gives about 3% at the slice's density, twice the top's share,
and more over the log. The bump
pitch, the M8 and M9 strap widths (2.0 um at most) and the via cuts are therefore
set by the early IR run of the top grid alone, with the partitions as current
loads, before partition work relies on them. The logic power is replaced by the
workload run's activity when it exists.

Measured loads
~~~~~~~~~~~~~~

The partitions' own sign-off runs draw 49.9 mW for each slice (4.9 W/mm2 over its
10,137 um2) and 31.9 mW for the log, against the 30.4 mW and 24.4 mW that the plan's
densities gave. The early IR run now takes each partition's power from its own
whole sign-off run and stops when that run is missing.

The routed top of route-6 read VDD 2.83% and VSS 3.10% in its sign-off run, both at
the centre of ``u_slice1``. The per-segment currents showed where the drop came
from. The analysis injects a block's current at the centre of each of its supply
pin shapes, and each slice's pins were its 18 whole M6 straps per rail. Each strap
took its share at the slice's centre and carried it 4.6 um along 0.288 um of M6
(6.1 ohm) to the nearest M7 via, 2.9 mA, which is 18.0 mV of the 19.8 mV on VDD.
Spreading from the pads on M9 and M8 and the vias from M8 to M6 made up the other
1.8 mV. The partitions' real current enters their M6 straps all along them, through
the M5 vias every 2.7 um.

The abstracts therefore write each supply strap as abutting 1.08 um pieces, so that
the load is spread along it. On the route-6 placement with the measured loads the
early run read:

.. list-table::
   :header-rows: 1

   * - Partition supply pins
     - VDD
     - VSS
     - Worst place
   * - Whole M6 straps
     - 2.83%
     - 3.15%
     - ``u_slice1``, at its centre
   * - Straps in 1.08 um pieces
     - 0.47%
     - 0.88%
     - VSS at the sensor's pins, VDD in the channel under the log

With whole straps the early run gives sign-off's VDD figure exactly and its VSS
figure (3.10%) within 0.05 points, so the early run predicts the routed one once the
pins are modelled alike. With the load spread, the
grid holds the measured currents within the top's 1.5% share, and the bump pitch,
the M7 landing pitch and the M8 and M9 straps stay as they are. The worst VSS point
is the sensor's pins, at 0.88% against their 1% limit, so any change near the
sensor is judged by this run first.

RTL freeze
----------

An RTL change needs a reason from a report, a review or a failing test, named in
its commit.

The planned starting utilizations (54% in the slice, 52% in the log) give the
partition outlines, and the top's outline rules give the rest:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``pfu_slice`` outline
     - 103.14 x 98.28 um, 10,137 um2
   * - ``pfu_log`` outline
     - 85.32 x 86.40 um, 7,372 um2
   * - Top bounding box
     - 456.948 x 228.690 um, 104,499 um2 (1.998:1)
   * - Notch, top right
     - 182.790 x 114.210 um from (274.158, 114.480), 20,876 um2
   * - Die area of the L
     - 83,623 um2
