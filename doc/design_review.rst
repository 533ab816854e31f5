Design review
=============

The plan's review worked concrete cases through the plan and reported each fault
that it could show. Rows DR-1 to DR-12 are its findings and rows R2-1 to R2-5 come
from its second pass. Each row says what the design now does about its case and
names the bench test or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - What the design does
     - Covered by
   * - DR-1
     - A replay of page P arrives while two more records on P sit at D and M. The
       engine invalidates P's way and replays, and then the record at M merges into
       the invalid way through the same-key path. Its request is stored with no
       table entry and no message, and it stalls. A record held at D fails the same
       way.
     - high
     - D commits nothing while a command runs. Records stay in a retry buffer until
       they commit, and at done every uncommitted record is looked up again, oldest
       first, with the equality flags cleared.
     - ``+test=command`` with the second record on a page swept across the
       command's arrival and a record held at D, ``+test=random``, the pipeline
       model in ``make model``
   * - DR-2
     - With 64 entries, GET at 0, PUT at 61 and eight writes outstanding, a full test
       on PUT lets writes to slots 0 to 4 overwrite unread entries. An SLVERR
       followed by two OKAYs moved PUT over the failed slot.
     - high
     - An issue pointer apart from PUT, writes only while issue + 1 differs from
       GET, one AXI ID, PUT moved by one per OKAY, and the writer stops and keeps
       the entry on an error.
     - ``+test=full`` with 20 and 40-cycle responses, a slow driver and wrap,
       ``+test=axi_error``
   * - DR-3
     - ASID 7 is cancelled while slice 2's queue holds ten ASID 7 messages. The log
       clears first, then logs them and keeps them in its filter. Once ASID 7 is
       reused, a fault on one of those pages is dropped as a duplicate and stalls
       forever.
     - high
     - After invalidating, each slice pushes a marker behind its queued messages.
       After its clear the log drops that slice's matching messages until the
       marker, and the command ends only when all four markers have arrived.
     - ``+test=replay`` with the cancel behind a backed-up queue and ASID 7 reused,
       the message model in ``make model``
   * - DR-4
     - ``rst_n`` alone in mid-traffic clears the flops but not the valid bits in
       the memories, so a fault on a page that was outstanding before the reset
       merges and is never logged. An AW accepted just before the reset leaves its
       W unsent.
     - high
     - After every ``rst_n`` each slice sweeps 128 sets and the log 256 sets with
       ready low. The crossbar's AXI port shares ``rst_n``.
     - ``+test=reset_clk``
   * - DR-5
     - ``hresetn`` during a crossing write clears the address and data after the
       clk side has sampled the request, so it writes zero. ``rst_n`` during a read
       clears the read data after the acknowledge, and the read returns 0 with OKAY.
     - high
     - The held address, data and direction and the read data have no reset. After
       its reset the hclk side waits for its acknowledge to read low. The minimum
       reset lengths cover the handshake's return to idle.
     - ``+test=reset_bridge``, each reset alone and both together at minimum
       length in every cycle of a bridge write and read, from a random start
   * - DR-6
     - Slice trees of 200 to 350 ps against top registers at 100 to 150 ps spread
       the port registers by 150 ps or more, far outside the port-skew limit, and
       top-to-partition paths miss hold at FF by about as much.
     - high
     - One leaf-latency target for every partition, carried by the abstracts. The
       top's clk registers sit on a branch delayed to the same arrival, and the AXI
       port registers are inside ``u_log``.
     - Closed on route-6 and route-7. Routed, the slice's registers arrive at
       195.1 ps and the log's at 185.3 ps mean at SS, and their whole sign-off
       runs read 39.9 ps and 24.2 ps of port skew against 50 ps (route-7). The
       top's registers were delayed to 372 ps against the partition pins'
       171 ps (route-6 clock stage). Flat timing across both levels passed in
       both modes on route-6's extracted parasitics, setup +2.8 ps at SS and
       hold +2.7 ps at FF, the sensor interface included. Open again on
       route-9 (hold -11.2 ps flat at FF from the link inputs into slice 1,
       with the partitions' clock pins 35.5 ps apart on the routed top) and
       closed again on route-10: the partition pins are delayed on the
       routed, extracted top until each partition's registers arrive with
       the top's (within 17 ps at SS), and flat timing passes in all four
       sessions, setup +1.7 ps at SS and hold +2.7 ps at FF, the worst
       boundary hold +4.4 ps. Port skew passes at every level. Worst paths
       in ``runs/flat_timing_paths.txt``; cause and change in *Route 10: the
       top's clock balanced on its routed wires*
   * - DR-7
     - Messages P and Q from two slices fall in one filter set back to back. Q reads
       before P's write lands, takes the same free way and overwrites P. A later P
       from a third slice is logged again and replayed twice.
     - medium
     - The way that the message just ahead took in the same set is masked out.
     - ``+test=filter``, expecting exactly one entry for P, ``+test=random``
   * - DR-8
     - With every link offering from reset, each tracker fills at cycle 256, so a
       200-cycle window from cycle 100 measures 3.12 records per cycle. More than
       about one new page in four records also stalls a slice on its queue.
     - medium
     - The specification states the limits. The window starts right after a replay
       has emptied the trackers, with at most one record in eight per slice on a
       new page and no fifth page in a set.
     - ``+test=workload``, printing ``records_per_cycle`` with the tracker
       occupancy at the window's start and end
   * - DR-9
     - In shift the divider's scan flops toggle the sample clock with scan data and
       the control inputs change near its edges, while sns_clk is undefined there.
       Before the first sample after reset the readings are undefined and the alarm
       can raise ``irq``.
     - medium
     - While ``test_mode`` is 1 the sample clock is held low after the divider and
       the control inputs keep their reset values, with matching case analysis in
       shift. Readings and the alarm are ignored until two samples have been
       taken with SNS_CTRL.ENABLE at 1.
     - Scan shift simulation with a sensor model that flags any sample edge in test
       mode, shift-mode timing with check_setup clean, the four-state simulation,
       ``+test=sensor``
   * - DR-10
     - A 98 x 92 um slice with 1,826 um2 of memories leaves 3,043 um2 at 54% for
       20,000 cells. After 5,600 scan flops at 0.36 um2 that is 0.07 um2 per logic
       cell, and at 0.10 um2 the slice starts at 59%.
     - medium
     - The outlines are redone from the flow's synthesis: the slice at
       103.14 x 98.28 um and 54.0%, the log at 85.32 x 86.4 um and 52.0%, the L at
       456.9 x 228.7 um.
     - CI floorplan checks of the partitions and the top
   * - DR-11
     - At about 3 W/mm2 over a slice, a plain 40 um checkerboard gives about 3.3%
       drop against the top's 1.5% share.
     - medium
     - The bump pitch, the M8 and M9 strap widths and the via cuts are set by an IR
       run of the top's grid alone, with the partitions as current loads.
     - Early IR run of the top grid
   * - DR-12
     - The keep-out fits only one 16 um pad, so the second ``VDD_SENSOR`` bump has no
       site. VSS is shared, so a top VSS drop of 1.2% meets the 1.5% share but fails
       the 1% limit at the sensor's pins.
     - medium
     - One ``VDD_SENSOR`` pad over the keep-out and the second at the nearest site
       above the sensor, joined by a strap of under 2.3 ohm from bump to pin. A VSS
       bump stands beside the sensor.
     - Early IR run of the top grid with the real pads, read at the sensor's pins
   * - R2-1
     - PUT is 10 and writes to 10, 11 and 12 are outstanding. The responses are
       SLVERR, OKAY, OKAY. Moving PUT on each OKAY frees the failed entry and leaves
       slot 10 unwritten, so its page stays in the tables and is never replayed by
       page.
     - high
     - Handled by the writer. After an error it stops issuing and collects the
       outstanding responses without moving PUT or freeing entries. The error stays
       active until the driver's clear has arrived and nothing is outstanding, and
       then the writer writes again from the failed entry at PUT.
     - ``+test=axi_error`` with SLVERR and two later writes outstanding
   * - R2-2
     - A replay by ASID while some of its pages are still unmapped. The replayed
       requests fault again, the slice keeps fault ready low until its walk ends,
       and a unit whose replay ready waits for its fault link stops the walk. The
       command never ends.
     - high
     - A rule for the compute units. Replay ready never waits for fault ready, so a
       unit takes the replays for all its stalled requests while its fault link is
       blocked. The interface specification and the integration notes state it.
     - The bench's unit model faults again on replayed requests to unmapped pages
       while its fault link is blocked, in ``+test=replay``
   * - R2-3
     - The fault buffer and staging are full and the driver waits for a command to
       finish before it advances GET. Each slice's marker sits behind messages that
       need staging space, or cannot enter a full queue, so the command hangs.
     - high
     - A rule for the driver. Completion can need buffer space, so the driver keeps
       reading entries, advancing GET and clearing AXI errors while a command is
       busy. The interface specification states it.
     - ``+test=full``, whose driver keeps reading during a command issued against a
       full buffer
   * - R2-4
     - A 250 ps target counted from a partition's clock pin adds to the top's trunk.
       A replay output then has too little of its 420 ps left, and every fault
       input bit needs over 260 ps of hold delay.
     - medium
     - Port budgets count from the mean clock arrival at the port registers, so the
       tree latency is common to the outside clock and the port registers and takes
       nothing from the budgets. What matters is the port registers' skew, held
       within the specification's port-skew limit, and the chip's balancing of the
       unit's insertion delay, which the integration notes state.
     - Closed on route-6 for the budgets: flat timing passed at SS and FF in
       both modes with the partitions' routed trees, and the port skew passed
       in every level's whole run. The unit's clk insertion at its port
       registers is about 372 ps at SS (route-6 clock stage), and the flat
       clock report read 297 to 437 ps over all sinks at SS and 199 to 311 ps
       at FF; the integration notes give the balancing the chip owes. Open
       again on route-9, where the flat design's mean over every register
       (345.9 ps at SS) stood 23 ps before the top's own (368.9 ps) and flat
       hold into the top's port registers failed by 19.5 ps. Closed again on
       route-10: with the partitions' registers brought to the top's mean
       on the routed wires and the port groups reset to it, flat timing
       passes at SS and FF in both modes. The integration notes give the
       insertion delay
   * - R2-5
     - ``rst_n`` alone in mid-traffic with 200 stalled requests clears every record
       of them, so no command can answer them and their units wait forever.
     - high
     - An integration rule. The compute units reset their stalled-request state
       with ``rst_n``, or send every unanswered fault again. The interface
       specification and the integration notes state it.
     - ``+test=reset_clk``, whose unit model clears its stalled requests at
       ``rst_n`` and sends them again
