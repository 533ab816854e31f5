Page-fault unit interface
=========================

The page-fault unit (``pfu_top``) serves 16 compute units in four groups of four.
Each group sends fault records on its own link and receives replay records on its
own link. New pages are written as 32-byte entries into a circular fault buffer in
memory through a 256-bit AXI4 write port, and the driver controls the unit through
32-bit registers on an AHB-Lite port. This document gives what is seen at those
ports, fully enough to verify the unit from them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - clk-domain reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 500 MHz, asynchronous to clk
   * - ``hresetn``
     - in
     - 1
     - async
     - hclk-domain reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - Both 0 in func, both 1 in shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - [11:0]
     - clk, hclk
     - Chains 2n and 2n+1 in slice n, 8 and 9 in the log, 10 on the top's clk, 11
       on hclk
   * - ``faultN_valid``
     - in
     - 1
     - clk
     - N = 0 to 3, fault link of group N
   * - ``faultN_ready``
     - out
     - 1
     - clk
     -
   * - ``faultN_record``
     - in
     - [95:0]
     - clk
     - Fault record
   * - ``replayN_valid``
     - out
     - 1
     - clk
     - N = 0 to 3, replay link of group N
   * - ``replayN_ready``
     - in
     - 1
     - clk
     -
   * - ``replayN_record``
     - out
     - [31:0]
     - clk
     - Replay record
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1 each
     - clk
     - Write address channel
   * - ``axi_awaddr``
     - out
     - [47:0]
     - clk
     - Byte address of the entry
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1 each
     - clk
     - Write data channel
   * - ``axi_wdata``
     - out
     - [255:0]
     - clk
     - The entry
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1 each
     - clk
     - Write response channel
   * - ``axi_bresp``
     - in
     - [1:0]
     - clk
     - 00 OKAY, 01 EXOKAY (taken as OKAY), 10 SLVERR, 11 DECERR
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1 each
     - hclk
     - AHB-Lite slave
   * - ``ahb_haddr``
     - in
     - [11:0]
     - hclk
     -
   * - ``ahb_htrans``
     - in
     - [1:0]
     - hclk
     -
   * - ``ahb_hsize``
     - in
     - [2:0]
     - hclk
     -
   * - ``ahb_hwdata``
     - in
     - [31:0]
     - hclk
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1 each
     - hclk
     -
   * - ``ahb_hrdata``
     - out
     - [31:0]
     - hclk
     -
   * - ``irq``
     - out
     - 1
     - hclk
     - Level, high while some INT_STATUS bit and its INT_ENABLE bit are both set,
       following that level within 3 hclk cycles

The AXI signals that are not ports take fixed values, which the crossbar ties: one
write ID, AWLEN 0, AWSIZE 5 (32 bytes), AWBURST INCR, WSTRB all ones and WLAST 1.

Links
-----

Every link follows the usual valid/ready rules. A transfer takes place in a cycle
in which valid and ready are both high. Once valid is high it stays high, with the
record unchanged, until the transfer. Ready may depend on valid, but valid never
depends on ready.

- ``faultN_ready`` comes from a register, so it does not depend on
  ``faultN_valid``. When it is high, a record offered in that cycle is accepted.
- Group N's link carries units 4N to 4N+3. The unit does not check the record's
  unit ID bits 3:2. They travel into the entry as received.
- Each link accepts one record per cycle while it is ready.
- Replay records reach a group on its own replay link. ``replayN_valid`` and the
  record come from registers.
- A compute unit must accept replay records for all of its stalled requests while
  its fault link is blocked. Its ``replayN_ready`` never waits for
  ``faultN_ready``, because a replay command holds every fault link low until its
  replays have been taken.

Records
-------

.. list-table:: Fault record, 96 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 44:0
     - Virtual page number, VA[56:12]
   * - 60:45
     - ASID
   * - 63:61
     - Access type
   * - 67:64
     - Unit ID, 0 to 15
   * - 95:68
     - Request tag

The page key is bits 60:0, the page number and the ASID together. Two records are
on the same page exactly when their keys are equal.

.. list-table:: Replay record, 32 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 27:0
     - Request tag, as received
   * - 29:28
     - Unit within the group, the fault record's unit ID bits 1:0
   * - 31:30
     - Outcome, 01 replay, 10 cancel

.. list-table:: Fault-buffer entry, 256 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 95:0
     - The fault record as received
   * - 97:96
     - Slice number, which is the group N of the link
   * - 127:98
     - Zero
   * - 175:128
     - Timestamp, the count of clk cycles since the log partition left reset, taken
       in the cycle the entry is built. It is 0 until the fifth clk rising edge after
       ``rst_n`` rises, and steps by one at that edge and at every edge after it.
   * - 255:176
     - Zero

Bit 0 of the entry is the least significant bit of its lowest byte address.
Timestamps increase from one entry to the next in buffer order.

Set index hashes
----------------

A slice keeps its outstanding pages in 128 sets of 4 ways. The log's duplicate
filter keeps pages in 256 sets of 2 ways. With ``vpn`` the key's bits 44:0 and
``asid`` its bits 60:45:

- slice set = vpn[6:0] ^ vpn[13:7] ^ asid[6:0]
- filter set = vpn[7:0] ^ vpn[15:8] ^ asid[7:0]

Faults
------

- A record whose page is outstanding in its slice is merged. Its request is stored
  and no message is sent. A page is outstanding from its first fault until a
  command invalidates it or ``rst_n`` clears the table.
- A record on a page that is not outstanding allocates a way in its set and sends
  one new-page message. Its request is stored as well.
- Every accepted record takes one tracker entry, merged or not. A slice holds 256
  stalled requests.
- The log writes an entry for each new-page message whose page is not in its
  duplicate filter, and drops the others. A page enters the filter when it is
  logged, unless its filter set is full, and leaves it when a command covers it or
  ``rst_n`` clears the filter. The log also drops matching messages while a command
  is being applied (see Commands).
- Messages from one slice reach the log in the order the slice allocated the pages.
  The order between slices is set by a round-robin arbiter and is free.
- A new page reaches the log within 10 cycles of its acceptance when nothing
  contends.

Commands
--------

The driver writes the key into CMD_VPN_LO, CMD_VPN_HI and CMD_ASID, then writes CMD
with its CANCEL and BY_ASID bits, which launches the command. The key and flags are
taken at launch, so later writes to the key registers do not change a running
command. CMD.BUSY and STATUS.CMD_BUSY are 1 from launch until INT_STATUS.CMD_DONE
is set.

- A command by page matches the requests whose key equals the command's 61-bit key.
  A command by ASID matches the requests whose ASID equals CMD_ASID.
- Each matching stalled request leaves as one replay record on its group's link,
  with outcome 01 for a replay and 10 for a cancel. The matching page is no longer
  outstanding, so the next fault on it opens it again and is logged again.
- Replay records of one unit leave in the order the unit's records were accepted.
  The order between units and between groups is free.
- While a command is applied to a slice, that slice's fault link is not ready. The
  four slices start together once the log's filter has been cleared. After its
  walk the link stays not ready until the slice has looked up again every record
  it held, oldest first.
- CMD_DONE is set once every slice has finished. Every replay record of the command
  has then been accepted on its link.

A command covers every matching request that its slice had stored when the command
reached it. Records that were still in the slice's pipeline, or were held there
because a set, the tracker or the queue was full, are looked up again after the
command. A matching one then misses, because its page has just been invalidated,
and opens the page anew, so a new entry for that page follows. For a matching
request accepted near the command the outcome is therefore free. Either this
command answers it, or its page is logged again and it waits for a later command.
Every accepted request gets exactly one of these outcomes. At most 8 records can
be accepted and not yet stored when a command reaches a slice (the ingress
register, the lookup stages and the retry buffer), so at most 8 requests per link
fall into this free case.

Completion of a command can need fault-buffer space, because a slice's marker can
sit behind other messages that must be logged first. While a command is busy the
driver must keep reading entries, advancing FB_GET and clearing AXI errors.

Fault buffer
------------

The buffer holds FB_SIZE entries of 32 bytes from the byte address FB_BASE, which
is 32-byte aligned. Entry i lives at FB_BASE + 32 i. Indices run from 0 to
FB_SIZE - 1 and wrap to 0. The driver owns GET and the unit owns PUT. The entries
from GET up to but not including PUT are written and unread, and the buffer is
empty when PUT equals GET.

- The writer keeps an issue pointer apart from PUT. It issues a write only while
  FB_ENABLE is 1, FB_SIZE is at least 2, no error is active, an entry is waiting,
  and the slot after the issue pointer, (issue + 1) mod FB_SIZE, differs from GET.
  The buffer therefore holds at most FB_SIZE - 1 entries and no write ever lands
  between GET and PUT.
- AW and W of one write may be issued in either order. Up to 64 writes may be
  outstanding, one per staged entry. Responses return in order, since there is one
  ID.
- ``axi_bready`` is high whenever the clk domain is out of reset.
- PUT advances by one on each OKAY or EXOKAY response, and ENTRY_WRITTEN is set.
  The staged entry is freed only then.
- On SLVERR or DECERR the writer stops issuing and keeps the entry. STATUS.AXI_ERROR
  and ERR_RESP show the error, and INT_STATUS.AXI_ERROR is set. Responses to writes
  that were already outstanding are still collected, but PUT does not move and no
  entry is freed. When the driver writes 1 to INT_STATUS.AXI_ERROR and every
  outstanding response is back, the error is cleared, the issue pointer returns to
  PUT and the writer writes again from the failed entry. The later entries are
  written again as well, so each slot up to PUT holds its own entry.
- While FB_ENABLE is 0 nothing new is issued and outstanding writes complete, PUT
  advancing on each OKAY as above, so every answered entry stays between GET and
  PUT. In every cycle in which no write is outstanding a pending error clear is
  taken. A write that changes FB_BASE or FB_SIZE while FB_ENABLE is 0 moves the
  buffer: from then until FB_ENABLE is set, in every cycle in which no write is
  outstanding, PUT and the issue pointer are loaded with GET, so the moved buffer
  reads empty. Without such a change PUT and the issue pointer keep their values.
- Staged entries are never lost. When the 64 staging entries are full, the log
  stops taking messages, the slices' queues fill and their fault links stop.

Registers
---------

AHB-Lite behaviour:

- A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are
  high. IDLE and BUSY transfers get a zero-wait OKAY.
- Only 32-bit accesses are supported. A transfer with ``ahb_hsize`` other than
  3'b010 ends with ERROR and has no effect. Address bits 1:0 are ignored.
- Every other transfer crosses to the clk domain and gets wait states
  (``ahb_hreadyout`` low) while the bridge handshake runs. While the clk domain
  runs, a read gets 4 to 6 wait states and a write 5 to 6 after an idle cycle, and
  up to 7 where hclk's rising edges coincide with clk's. A transfer whose address
  phase overlaps the data phase of the one before it gets up to 7, and up to 8
  where hclk's rising edges coincide with clk's. These figures count each
  synchronizer as two edges of its clock. Every transfer ends within 16 hclk
  cycles.
- While the clk domain is in reset, every such transfer ends with ERROR.
- Unmapped offsets read 0 and ignore writes, with OKAY. Writes to read-only
  registers are ignored, with OKAY. Unused bits read 0.
- ERROR is the usual two-cycle response, one wait cycle with ``ahb_hresp`` high
  and ``ahb_hreadyout`` low, then a cycle with both high.

All registers live in the clk domain. Their reset value is 0, except ID.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x50465501
   * - 0x04
     - CTRL
     - RW
     - [0] FB_ENABLE
   * - 0x08
     - STATUS
     - RO
     - [0] CMD_BUSY, [1] AXI_ERROR, [3:2] ERR_RESP, [8] SENSOR_VALID
   * - 0x10
     - FB_BASE_LO
     - RW
     - [31:5] base address bits 31:5, [4:0] read 0
   * - 0x14
     - FB_BASE_HI
     - RW
     - [15:0] base address bits 47:32
   * - 0x18
     - FB_SIZE
     - RW
     - [19:0] entries
   * - 0x1C
     - FB_GET
     - RW
     - [19:0]
   * - 0x20
     - FB_PUT
     - RO
     - [19:0]
   * - 0x30
     - CMD_VPN_LO
     - RW
     - [31:0] page number bits 31:0
   * - 0x34
     - CMD_VPN_HI
     - RW
     - [12:0] page number bits 44:32
   * - 0x38
     - CMD_ASID
     - RW
     - [15:0]
   * - 0x3C
     - CMD
     - W, R
     - Write: [0] CANCEL, [1] BY_ASID, launches a command. Read: [1:0] last
       launched command, [31] BUSY.
   * - 0x40
     - INT_STATUS
     - RW1C
     - [0] CMD_DONE, [1] CMD_DROPPED, [2] AXI_ERROR, [3] SENSOR_ALARM,
       [4] ENTRY_WRITTEN
   * - 0x44
     - INT_ENABLE
     - RW
     - [4:0], one bit per INT_STATUS bit
   * - 0x50
     - SNS_CTRL
     - RW
     - [0] ENABLE, [15:8] ALARM_LEVEL
   * - 0x54
     - SNS_DATA
     - RO
     - [9:0] temperature code, [23:16] droop code, [30] alarm, [31] VALID
   * - 0x60
     - CNT_FAULTS
     - RO
     - Fault records accepted on the four links
   * - 0x64
     - CNT_NEW_PAGES
     - RO
     - New-page messages sent by the slices, markers not counted
   * - 0x68
     - CNT_DUPLICATES
     - RO
     - Messages the log dropped, as duplicates or while a command was applied
   * - 0x6C
     - CNT_ENTRIES
     - RO
     - Entries written, one per PUT advance
   * - 0x70
     - CNT_REPLAYS
     - RO
     - Replay records accepted with outcome replay
   * - 0x74
     - CNT_CANCELS
     - RO
     - Replay records accepted with outcome cancel

Register notes:

- Writing 1 to an INT_STATUS bit clears it, and writing 0 leaves it. An event in the
  same cycle as the clear wins, so the bit stays set.
- INT_STATUS.AXI_ERROR is set when the writer's error becomes active. Writing 1 to
  it also asks the writer to resume, and a request made while no error is active
  is ignored. STATUS.AXI_ERROR falls only when the writer takes the request, once
  every outstanding response is back. ERR_RESP holds the response that made the
  error active, until the next error or ``rst_n``. Failed responses collected
  while it is active change neither ERR_RESP nor INT_STATUS.AXI_ERROR.
- A CMD write while a command is busy is dropped and sets CMD_DROPPED. The running
  command and the CMD read value are unaffected. A command launched before the
  sweeps after ``rst_n`` have ended starts when they end.
- SENSOR_ALARM is set on a rising alarm while readings are valid. An alarm already
  high when VALID rises counts as rising.
- Counters are 32 bits, wrap and are cleared by ``rst_n``. When nothing is in flight,
  CNT_NEW_PAGES equals CNT_DUPLICATES plus CNT_ENTRIES plus the entries still
  staged, and CNT_FAULTS equals CNT_REPLAYS plus CNT_CANCELS plus the stalled
  requests.
- The driver writes FB_BASE and FB_SIZE only while FB_ENABLE is 0, and keeps FB_GET
  below FB_SIZE. Other writes are not supported.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Faults on one page on one link, back to back or apart, while the page is
       outstanding
     - The first opens the page and every later one merges. One message, one entry.
   * - Faults on one page on several links
     - Each slice opens the page and sends a message. The log writes one entry and
       drops the rest. A command by page answers the requests in every slice.
   * - Two messages from two slices on different pages in one filter set, back to
       back
     - Each takes its own way. A later message on either page from a third slice is
       dropped.
   * - A message whose filter set has both ways full
     - It is logged without insertion. A message on the same page right behind it
       is still dropped as a duplicate, and a later one is logged again as a
       second entry. No fault is lost.
   * - A fifth page in a full slice set
     - The record holds and the link's ready stays low until a command frees a way
       in that set. Other links go on.
   * - Tracker full (256 stalled requests in a slice)
     - The next record holds until a command frees entries.
   * - Queue full
     - The record that would send a message holds until the queue drains.
   * - Staging or fault buffer full
     - The writer waits for GET. Back-pressure reaches the queues and then the
       links. Nothing is dropped.
   * - A command against records in the slice's pipeline or held there
     - The command covers only stored requests. The others are looked up again
       after it, oldest first, and open their pages anew (see Commands).
   * - Messages already queued or in the channel when a command is applied
     - Matching messages that reach the log before their slice's marker are
       dropped, and their requests are answered by the command. Other messages
       are logged as usual.
   * - A message for a page the driver has just commanded, logged before the log
       was cleared
     - Its entry is written. A later command on that page finds nothing or answers
       requests that faulted after the first.
   * - A command written while one is busy
     - Dropped, CMD_DROPPED is set, and the running command goes on.
   * - A command while the fault buffer is full
     - It finishes only once the driver frees buffer space.
   * - PUT reaching the end of the buffer
     - The next index is 0. The buffer is full when (issue + 1) mod FB_SIZE equals
       GET.
   * - An error response with later writes outstanding (PUT 10, writes to 10, 11 and
       12 outstanding, responses SLVERR, OKAY, OKAY)
     - PUT stays at 10 and all three entries stay staged. After the clear, slots
       10, 11 and 12 are written again and PUT then moves on.
   * - FB_GET written in the cycle PUT advances
     - Both take effect. The writer sees the new GET two cycles after the write,
       which can only delay an issue.
   * - AW and W of one write
     - Either may come first.
   * - A replay link that is not ready
     - The slice's walk waits. A compute unit must not make that wait depend on its
       fault link (see Links).

Resets
------

``rst_n`` resets the clk domain and ``hresetn`` the hclk domain. Either may be
asserted alone or together with the other, at any time and for any longer time.
Each is released through a synchronizer, two flops for ``rst_n`` and one for
``hresetn``, and the domain's logic takes the reset from one register behind it,
which samples an assertion at the first edge of its clock after the pin falls, so
every flop sees the assertion at the same edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``rst_n``
     - 32 clk cycles
   * - ``hresetn``
     - 8 hclk cycles

``rst_n`` alone:

- Every fault link's ready and every valid output (replay links, AW and W) go low
  within 4 clk cycles of ``rst_n`` assertion and stay low until the slices' sweeps
  end. ``faultN_ready`` rises 131 clk cycles after ``rst_n`` release and the log is
  ready after 261, against limits of 160 and 300. New pages accepted before the log
  is ready wait in the queues.
- Every stalled request, outstanding page, filter entry, staged entry, register and
  counter is cleared. No outcome will come for a fault accepted before the reset, so
  the compute units must reset their stalled-request state with ``rst_n``, or send
  such faults again.
- The crossbar's AXI port shares ``rst_n``, so writes outstanding at the reset are
  abandoned on both sides. FB_ENABLE reads 0 after the reset, and nothing is written
  until the driver programs the buffer again.
- A running command is abandoned and no CMD_DONE follows.
- The hclk side sees the clk domain as down from the first hclk edge after
  ``rst_n`` falls until the clk domain's registers are out of reset. An AHB
  transfer sampled in that time ends with ERROR. A transfer still waiting on the
  bridge at that first edge also ends with ERROR, unless its acknowledge arrives
  first.
- A transfer sampled 8 hclk cycles or more after release completes normally. One
  sampled earlier may end with ERROR or OKAY. An OKAY read returns a value the
  register held, and a write that ended with ERROR has no lasting effect.
- The hclk domain runs on. ``irq`` falls within 3 hclk cycles once INT_STATUS is
  cleared.

``hresetn`` alone:

- The clk domain runs on. Faults, replays, entries and a running command are not
  affected.
- An AHB transfer in progress is abandoned together with its response. A register
  write whose request has not reached the clk side is lost and never partly done.
  One that has reached it is done whole.
- The slave runs on at the first hclk rising edge after ``hresetn`` falls. From the
  second until the reset ends, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY,
  except in the response to a transfer sampled in the reset. An ERROR whose first
  cycle is under way at the second edge is cut there. Its second cycle never
  follows, and the master, which drives IDLE in reset, must not wait for it. A
  transfer sampled in the reset ends with ERROR and has no effect.
- The reset ends at the second hclk rising edge after ``hresetn`` rises, so a
  transfer sampled at the first or second edge ends with ERROR.
- A transfer sampled from the third edge on completes normally. It gets wait
  states until the bridge's acknowledge reads low.
- ``irq`` follows the clk-side interrupt level through its synchronizer and does not
  depend on ``hresetn``.
- With ``hresetn`` low from power-up, ``ahb_hreadyout`` is high from the second
  hclk rising edge and ``ahb_hresp`` is OKAY from the third.

Both together:

- Each domain behaves as above. A transfer that starts 8 hclk cycles or more after
  both resets have been released completes normally. The order of the two releases
  is free.

Sensor
------

The droop and thermal sensor (``u_sensor``) sits inside the top. Its pins do not
reach the top's ports, and the driver sees it through SNS_CTRL and SNS_DATA.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Width
     - Timing
   * - ``clk_sample``
     - in
     - 1
     - sns_clk, clk divided by 8 (125 MHz), one clk high phase (500 ps) in every 8 cycles
   * - ``enable``
     - in
     - 1
     - 200 ps setup and 100 ps hold to ``clk_sample`` rising
   * - ``alarm_level``
     - in
     - [7:0]
     - Same as ``enable``. Droop code at or above which ``alarm`` is 1.
   * - ``temp_code``
     - out
     - [9:0]
     - Changes 150 to 600 ps after ``clk_sample`` rising
   * - ``droop_code``
     - out
     - [7:0]
     - Same as ``temp_code``
   * - ``alarm``
     - out
     - 1
     - Same as ``temp_code``
   * - ``VDD_SENSOR``, ``VSS``
     - supply
     -
     - Own supply at core voltage, 3 mA

- ``enable`` is SNS_CTRL.ENABLE and ``alarm_level`` is SNS_CTRL.ALARM_LEVEL. Both
  change on the falling clk edge, 500 ps before a sample edge.
- The outputs are captured on the first clk rising edge after the sample edge that
  produced them.
- ``clk_sample`` is low while the clk domain is in reset. Its first rising edge comes
  4 clk cycles after the divider leaves reset. Each pulse is a whole clk high
  phase, because the clock gate latches its enable while clk is low.
- The sensor samples only while ``enable`` is 1. SNS_DATA.VALID and
  STATUS.SENSOR_VALID rise once two samples have been taken with SNS_CTRL.ENABLE
  at 1, 10 to 17 clk cycles after ENABLE is set. Clearing ENABLE clears VALID with
  the next sample, 2 to 9 clk cycles later. ENABLE is 0 after ``rst_n``.
- While VALID is 0 the SNS_DATA fields read 0 and the alarm sets no interrupt.
- While ``test_mode`` is 1, ``clk_sample`` is held low and ``enable`` and
  ``alarm_level`` keep their reset values, 0.

Driver sequence
---------------

#. After ``rst_n``, read ID until it returns 0x50465501 with OKAY.
#. Write FB_BASE_LO, FB_BASE_HI, FB_SIZE (at least 2), FB_GET (below FB_SIZE),
   INT_ENABLE and, to use the sensor, SNS_CTRL. Then set CTRL.FB_ENABLE. PUT now
   equals GET.
#. On ENTRY_WRITTEN, clear it, read FB_PUT, read the entries from GET up to PUT and
   write FB_GET with the value read from FB_PUT.
#. Answer every logged page with a command, by page or by an ASID command that
   covers it, since its requests stay stalled and its way stays taken until then.
   Write the key registers, then CMD.
#. Run one command at a time. While it is busy, keep reading entries, advancing
   FB_GET and clearing AXI errors. On CMD_DONE clear it. A CMD_DROPPED means a
   command was written while one was busy and must be written again.
#. On AXI_ERROR, read ERR_RESP, fix the cause and write 1 to INT_STATUS.AXI_ERROR.
   The writer resumes from the failed entry.
#. An entry can arrive for a page that a command has just answered, and after a
   filter set overflows a page can be logged twice. Both are answered like any
   other entry. Entries for a torn-down ASID are discarded after the ASID has been
   cancelled.
#. To move or resize the buffer, clear FB_ENABLE and wait until every write already
   issued has been answered, for at least the crossbar's longest write-response
   time, since the unit gives no idle flag. Then read FB_PUT and the entries from
   GET up to it, write FB_BASE, FB_SIZE and FB_GET, and set FB_ENABLE again. The
   new FB_BASE or FB_SIZE must differ from the old, or the buffer has not moved and
   PUT keeps its value.
