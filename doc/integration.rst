Page-fault unit integration notes
=================================

The page-fault unit (``pfu_top``) is a hardened block with 23 memories in ASAP7 at
1.0 GHz. A first Yosys mapping gives it about 60,000 cells before scan, clock tree
and repair. The chip places eight of them, each serving 16 compute units. The
block is an L around the memory crossbar, whose port fills the notch. These notes
give what the chip team needs to place, connect, clock, power and test it. Port
and register behaviour is specified in *Page-fault unit interface*, and sizes and
budgets are derived in *Page-fault unit plan*.

Outline and pins
----------------

The bounding box is 456.948 x 228.69 um, with the notch at the top right taking
182.79 um of the width and 114.21 um of the height. These figures come from the
first placement of the top and hold until the outline is frozen.

Coordinates are in um from the lower left corner of the bounding box. A port that
meets a partition pin stands on the outline straight across from that pin and
keeps the partition's order. The other ports share out their span in name order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Order
     - Span
     - Layer
   * - Bottom (y 0)
     - ``faultN_*`` and ``replayN_*``, 132 pins a group
     - Groups in unit order from the left, each under its slice, with its fault
       pins left of its replay pins
     - From the slice's left edge, 10 to 42 for the fault pins and 62 to 92 for
       the replay pins. The slices stand at x 5.184, 119.664, 234.144 and
       348.624.
     - M5
   * - Bottom (y 0)
     - ``clk``, ``rst_n``
     - ``clk`` on the left
     - x 226.474 to 230.474, the middle of the channel between slices 1 and 2
     - M5
   * - Left (x 0)
     - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``, ``test_mode``
     - Name order from the bottom
     - y 104.48 to 124.48, level with the channel
     - M6

The block routes signals up to M7 and uses M8 and M9 for its power grid and bumps,
so the chip routes no signals over it.

Pins on the notch
-----------------

The crossbar meets the block on the notch's two inner edges: the AXI pins stand
on the upright edge and the AHB pins on the lower edge, nearest the inner corner.

.. list-table::
   :header-rows: 1

   * - Notch edge
     - Ports
     - Order
     - Span
     - Layer
   * - Upright, x 274.158 from y 114.48 to 228.69
     - ``axi_*``, 312 pins
     - The log's order on its right edge. In the route-7 log abstract, from the
       bottom: ``axi_wvalid`` and ``axi_wready`` among the first data bits, more
       data bits, the 48 address bits among data bits, then ``axi_awready``,
       ``axi_awvalid``, ``axi_bready``, ``axi_bresp`` and ``axi_bvalid`` among
       the last data bits. Bits of a bus are not in bit order.
     - The lowest pin 1.0 um above the sensor's keep-out (y 136.07), the others
       at the log's spacing above it, over about 20 um
     - M4 and M6, alternating as the log's
   * - Lower, y 114.48 from x 274.158 to 456.948
     - ``ahb_*``, ``hclk``, ``hresetn``, ``irq``, 89 pins
     - Name order from the left
     - x 275.158 to 329.158
     - M5

The log's floorplan puts its AXI pins on its right edge between 2 and 36 um of
its height, and the pin placer sets their order there, so the order can change
with each log abstract. The top lifts all of them by one amount so that the
lowest clears the keep-out, and the 256-bit path runs straight across the top
strip. A top pin that meets a supply strap on its layer then moves to the nearest
free track. The top's LEF in the hand-off views gives every pin's position.

Compute units
-------------

- Fault and replay links follow the valid/ready rules in *Page-fault unit
  interface*, section Links. Link N carries units 4N to 4N+3.
- A unit's replay ready must never wait for its fault ready. A replay command holds
  every fault link low until its replays have been taken, so a unit that stops
  taking replays while its fault output is blocked deadlocks the command.
- Each accepted fault gets at most one replay record, with outcome replay or
  cancel, and exactly one once a command has covered it, unless ``rst_n``
  intervenes. A unit receives its own records in the order its faults were
  accepted.
- What a reset does to the units' requests is under Resets.

AXI write port
--------------

The log writes each new page as one 32-byte entry in a single 256-bit beat, at
most one write every two cycles. The unit has no ID, length, size, burst, strobe
or last ports, and the crossbar ties those signals.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value tied by the crossbar
   * - AWID
     - One fixed write ID
   * - AWLEN
     - 0
   * - AWSIZE
     - 5 (32 bytes)
   * - AWBURST
     - INCR
   * - WSTRB
     - All ones
   * - WLAST
     - 1
   * - Other AW signals
     - The crossbar's own values for a normal, non-secure data write

- ``axi_awvalid`` and ``axi_wvalid`` of a write rise in the same cycle, and each
  falls when its ready is seen. The next write is loaded only once both channels
  of the one before have been taken, so the two channels never carry different
  writes and the crossbar may take them in either order.
- Up to 64 writes may be outstanding, one per staged entry.
- ``axi_bready`` is high whenever the clk domain is out of reset.
- Responses must return in the order of the writes, as the single ID requires.
  The unit has no BID input and counts each response against its oldest
  outstanding write.
- Every write must get exactly one response. PUT and the staged entries move by
  one per response, and an error clear, or the reload of PUT after the buffer moves,
  waits until no write is outstanding.
- PUT moves on each OKAY or EXOKAY, and the driver reads the entries below PUT.
  A response must therefore not return before its write is visible to the
  driver's reads.
- SLVERR and DECERR stop the writer until the driver clears the error. It then
  writes again from the failed entry, and the entries after it are written again
  as well, so a slot can be written twice (*Page-fault unit interface*, section
  Fault buffer).
- To sustain one entry every two cycles (16 GB/s) the response latency must stay
  under about 115 cycles.

The crossbar's AXI port must share ``rst_n``. The reset drops ``axi_awvalid``,
``axi_wvalid`` and ``axi_bready`` whether or not their handshakes have completed,
and the writes outstanding at that point are abandoned. An AXI master cannot
withdraw a write that it has started, so a port that stayed out of reset would
pair a later entry's data with an abandoned address. After the reset FB_ENABLE
reads 0, and nothing is written until the driver programs the buffer again.
``hresetn`` does not touch the AXI port.

Fabric and interrupt
--------------------

- The AHB-Lite slave runs on ``hclk`` at 500 MHz, asynchronous to ``clk``, with
  32-bit registers in a 4 KB window.
- The slave takes one transfer at a time and holds ``ahb_hreadyout`` low until
  the clk side has done the access, so a write has taken effect when its transfer
  completes.
- ``irq`` is a level on ``hclk``. It needs no further synchronizer at an hclk-domain
  interrupt controller.

Driver rules during a command
-----------------------------

A command replays or cancels stalled requests by page or by ASID, and a write to
CMD launches it. It first clears the log's duplicate filter for its key, then
each slice stops its pipeline, invalidates the matching pages and sends the
replay records. The unit has no other command. What a command covers and the
driver's sequence are in *Page-fault unit interface*, sections Commands and
Driver sequence.

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - STATUS.CMD_BUSY, CMD.BUSY
     - 1 from the CMD write until INT_STATUS.CMD_DONE is set. A read after the
       CMD write's transfer already sees 1.
   * - INT_STATUS.CMD_DONE
     - Set once every slice has finished and all the command's replay records
       have been taken
   * - INT_STATUS.CMD_DROPPED
     - Set by a CMD write while a command is busy
   * - CMD[1:0]
     - BY_ASID and CANCEL of the last command launched
   * - STATUS.AXI_ERROR, INT_STATUS.AXI_ERROR
     - The writer has stopped on an error response

.. list-table::
   :header-rows: 1

   * - Access while a command is busy
     - Rule
     - What the unit does
   * - Write CMD
     - Not allowed
     - Drops the write with OKAY and sets CMD_DROPPED. The running command and the
       CMD read value are unchanged.
   * - Write CMD_VPN_LO, CMD_VPN_HI, CMD_ASID
     - Allowed
     - Keeps the new key for the next command. The running one took its key at
       launch.
   * - Read entries, write FB_GET, write 1 to INT_STATUS.AXI_ERROR
     - Required
     - Completion can need fault-buffer space, because a slice's marker can wait
       behind messages that must be logged first.
   * - Write 0 to CTRL.FB_ENABLE
     - Keep it at 1
     - Issues no write while it is 0, so a command that needs buffer space does
       not finish.
   * - Write FB_BASE_LO, FB_BASE_HI, FB_SIZE
     - Only while FB_ENABLE is 0, busy or not
     - Takes the write at once with OKAY. A write while FB_ENABLE is 1 is neither
       blocked nor flagged.
   * - Read any register, write INT_STATUS, INT_ENABLE, SNS_CTRL
     - Allowed
     - As at any other time

No register write ends with ERROR because of a command. The slave gives ERROR
only for a transfer size other than 32 bits and while the clk domain is in reset.
``rst_n`` abandons a running command with no CMD_DONE, and ``hresetn`` leaves it
running.

Clocks and latency
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 1.000 ns
     - 5.000 ns in shift
   * - ``hclk``
     - 2.000 ns
     - Asynchronous to ``clk``, 5.000 ns in shift
   * - sns_clk
     - 8.000 ns
     - Made inside the block from ``clk``, no port

The block's port budgets count from the mean clock arrival at its port registers,
so the block's tree latency is common to the outside clock and the port registers
and takes nothing from the budgets. The chip balances this insertion delay. Its
tree should bring ``clk`` to our port that much ahead of the registers on the
other side of each link, so that both ends meet at the same arrival. The block's
Liberty carries the measured latency at each corner.

.. list-table::
   :header-rows: 1

   * - ``clk`` insertion delay (route-16)
     - SS
     - FF
   * - Top registers, mean (final report)
     - 387.5 ps
     - 261.9 ps
   * - Clock pin latency in the block's Liberty view
     - 377.7 ps
     - 256.8 ps
   * - Partitions' registers, mean of each
     - 379.3 to 395.7 ps
     -
   * - Registers, first, mean and last
     - 364.7, 389.6, 418.9 ps
     - 239.7, 267.5, 292.1 ps
   * - Memories, first, mean and last
     - 233.0, 293.8, 330.7 ps
     - 166.4, 209.4, 230.3 ps

The first row is the routed top's mean arrival over its own registers, from
which the block's own sign-off counts the port budgets, and the second the
figure that the block's view carries. The partitions' figures are each clock
pin's arrival plus the latency behind the pin that the partition's view
states (slice 195.8 ps at SS and 126.2 ps at FF, log 199.7 and 117.7 ps).
The last two rows are the flat clock report on the routed top over its
29,619 registers and 39 memories (``make own-checks``); the memories lead
the registers by design. The flat timing check counts the budgets from the
mean over the registers.

The insertion is set by the partitions. The top's tree brings ``clk`` to the
partition pins in 183 to 196 ps at SS routed, over the 457 um outline, and the
partitions' trees add 196 to 200 ps behind the pin; the top's own registers
are then delayed by eight register delay buffers to arrive with them. On
route-15 the partitions' registers arrive from 8.3 ps before to 8.1 ps after
the top's mean at SS (route-16 leaves the partitions' branches as they were),
and on route-16 the unit's registers spread over 54.1 ps. The partitions' fast
views give each output's earliest clock-to-output path, so the top reads hold
on the paths that the partitions launch as a flat analysis does. The top's
last ECO adds delay at the top where a flat survey of the routed unit found
hold under 8 ps at FF, mostly ahead of the slices' fault-link pins; flat
timing then passes with setup +10.6 ps at SS and hold +5.8 ps at FF in both
modes (*Route 16: the top's last ECO for clock-pin slew, register skew and
flat margins*).

Each partition keeps this hold margin at FF on paths that start and end at its
own registers and memories, on its own extraction (route-7). A flat analysis of
the chip may take up to that much before such a path fails:

.. list-table::
   :header-rows: 1

   * - Partition
     - Hold margin at FF
     - Worst path
   * - ``pfu_slice``
     - 2.7 ps
     - ``u_queue.u_entries.g_entry[14].value[11]_reg`` to ``g_entry[6].value[63]_reg/SI``
   * - ``pfu_log``
     - 7.8 ps
     - ``u_builder.entry_time[46]_reg`` to ``u_builder.time_middle[11]_reg/SI``

The port budgets the block meets are these:

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay the chip may use
   * - ``fault*`` and ``replay*``
     - 550 ps of the 1.0 ns clk period
   * - ``axi_*``
     - 350 ps of the 1.0 ns clk period
   * - ``ahb_*`` and ``irq``
     - 900 ps of the 2.0 ns hclk period

Minimum input and output delays are 0 ps.

Resets
------

The block has one active-low reset pin for each clock. Each is asserted
asynchronously and released synchronously through ``reset_sync`` on its own
clock, two flops for ``rst_n`` and one for ``hresetn``. Behind the synchronizers
every flop takes a synchronous reset, because the kit's scan flops have none, so
each clock must run while its reset is low. The minimum lengths count cycles of
that clock, and while the clock is stopped the block's outputs keep their values.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - After the synchronizer
     - Clears
   * - ``rst_n``
     - clk
     - Registered once in the top, which resets its own clk flops and the slices
       from that register, and once more in the log. A second synchronizer, on
       hclk, marks the clk domain as down for the AHB slave.
     - Every clk flop: stalled requests, outstanding pages, filter, staged
       entries, buffer pointers, registers (0 except ID), counters, a running
       command, the AXI handshake and the sensor interface. The slices then sweep
       their 128 sets and the log its 256 sets with ready low, which clears the
       valid bits in their memories.
   * - ``hresetn``
     - hclk
     - Registered once in the top, and the AHB slave resets from that register
     - The slave's transfer state and its request to the clk side. The registers,
       the clk domain and ``irq`` run on.

The minimum length of each reset, the free order of the two, and the ports'
behaviour during and after each are specified in *Page-fault unit interface*,
section Resets. Register transfers end with ERROR while the clk domain is down,
and the hclk domain leaves its own reset at the second hclk edge after
``hresetn`` rises. A fabric released through its own two-flop synchronizer on
``hresetn`` starts no earlier than that.

The compute units must reset their stalled-request state with ``rst_n``. No
outcome comes for a fault accepted before the reset, so a unit that is not reset
with the block must send every unanswered fault again. A request stands as
follows when ``rst_n`` falls:

.. list-table::
   :header-rows: 1

   * - Request
     - What the block does
   * - Offered while ``faultN_ready`` is low
     - Does not take it. Ready stays low through the reset and the sweep, and a
       record still offered when it rises is accepted as a new fault.
   * - Accepted, not yet answered
     - Clears it from the slice's pipeline, retry buffer and tracker. Its page's
       message and entry are lost too if they have not been written.
   * - Replay record offered while ``replayN_ready`` is low
     - Withdraws it. ``replayN_valid`` falls with no transfer, and the request
       counts as unanswered.
   * - Replay record taken before ``replayN_valid`` fell
     - Nothing more. The record was delivered.
   * - Covered by a running command
     - Abandons the command with no CMD_DONE. Requests that its walk had not
       answered get no record.

``hresetn`` alone leaves the links, the stalled requests and a running command
untouched.

Supplies and bump map
---------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Use
   * - ``VDD``
     - Core supply
   * - ``VSS``
     - Ground, shared with the sensor and joined in metal
   * - ``VDD_SENSOR``
     - Sensor supply at core voltage, 3 mA, joined to no other net in the block

The bumps are 16 um pads on a 40 um checkerboard whose origin is the sensor's
first pad, at (258.832, 125.07). Site (i, j) lies at x = 258.832 + 40 i and
y = 125.07 + 40 j, and it is kept when its pad lies wholly inside the L, clear of
the notch. Each pad lands on the M9 straps of its own net under it. These are
the top's straps, 2.0 um wide with VDD and VSS 3.0 um apart, except in the
column above and below the sensor, where they are the sensor's own.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pitch
     - Positions or rule
     - Pads (early IR, run 9)
   * - ``VDD``
     - 40 um, checkerboard with VSS
     - Sites with i + j even
     - 21
   * - ``VSS``
     - 40 um, checkerboard with VDD
     - Sites with i + j odd, among them the site below the sensor's first pad
       (258.832, 85.07) and the one beside it (218.832, 125.07)
     - 20
   * - ``VDD_SENSOR``
     - One site apart in y
     - (258.832, 125.07) over the keep-out and (258.832, 165.07) over the top
       strip, the sites i = 0 with j = 0 and 1
     - 2

The kept sites fill the columns from x 18.832 to 418.832 and the rows from y 45.07
to 205.07. Right of the notch's upright edge only the rows at 45.07 and 85.07
remain.

Seven M9 straps of 1.43 um under the sensor's two pads carry its supply, four of
``VDD_SENSOR`` and three of VSS. The ``VDD_SENSOR`` straps run from the sensor up
to the second pad, where an M8 bar across the pad's lower edge joins them. The
VSS straps run down to the VSS pad below the sensor. The block's ``VDD_SENSOR``
pins are the pieces of those straps under the two pads (*Droop and thermal
sensor*, section Supply). At 3 mA the path from a bump to the sensor's pins must
stay under 2.3 ohm, and the second pad alone gives 2.03 ohm (route-9, the same
grid as route-8).

The bump pitch and strap widths are set by the early IR run of the top grid. The
specification limits static IR drop to 2% per rail and to 1% at the sensor's
supply pins, and we share the 2% as 0.5% inside each partition and 1.5% at the
top. The chip's package and bump network are outside that figure. On the
routed top (route-9) sign-off reads 0.69% on VDD and 0.88% on VSS, and the
sensor's pins see 0.00% on ``VDD_SENSOR`` and 0.90% on VSS (``make
ir-final-pfu_top``). The earlier figures are in
*Page-fault unit plan*, section Power and IR.

Test
----

The block is full scan with 12 chains, split by clock and partition. Shift runs at
200 MHz on ``clk`` and ``hclk`` with ``test_mode`` and ``scan_en`` both 1. While
``test_mode`` is 1 the reset synchronizers pass the reset pins through, every clock
gate is open, and the sensor's sample clock is held low.

Hand-off views
--------------

``make handoff`` gathers the views of each level under ``build/handoff``, in a
folder for each of ``pfu_top``, ``pfu_slice`` and ``pfu_log`` and one for the
sensor, with a MANIFEST. Each level's folder holds the files below, named after
the level.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout of the level
   * - ``LEVEL.lef``
     - Abstract with pins, blockages and supply pins, the partitions' supply pins
       in pieces
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing model at each corner, with the clock latency included
   * - ``LEVEL.v``
     - Netlist
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Parasitics of the level's own nets at each corner
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints for func and shift, in the partitions with their port budgets
   * - ``droop_thermal_sensor/``
     - LEF, Liberty at SS, TT and FF, and a behavioural model of the sensor
   * - ``MANIFEST``
     - Size and SHA-256 of every file, with the commit it was gathered at, whether
       the tree had changes, and the step, source and database behind the file

The top's GDS is its own stream with the partitions' streams in place of their
cells, so it stands alone apart from the kit memories (``fakeram*`` and
``fakeregfile*``) and the sensor, which stay empty cells. The step stops on any
missing input and on any other empty cell. The kit's extraction rules hold one
process corner, so the three SPEF files of a level carry the same parasitics.

The hand-off SDC files reference each port delay to one register's clock pin
(``-clock clk -reference_pin [get_pins {...}]``), the register nearest the mean
clock arrival at SS on the routed layout, so any SDC reader takes them as they
stand. The project's own constraints find that register through
``at_mean_arrival`` of the sign-off installation.

The partitions' LEF and Liberty and the top's SDC are also committed under
``handoff/``, each with a first comment naming its generator.
``make handoff-commit`` copies them there from the last hand-off, and each
level's sign-off run holds the committed files to the ones just built.

The kit's memory views are typical only, so every timing and power figure in these
views that involves a memory is an estimate. The README states what ran and which
figures rest on those models.
