Clock spread of the partitions and the top
==========================================

Both partitions build their clk tree with ``flow/tree.tcl``. The tree builder
gets the clk net and every gated net of 16 registers or more as separate
nets. The main tree ends at the gates' CLK pins and at the ungated registers'
subtree, and each large gated net gets a tree of its own below its gate. A
gate with fewer than 16 registers is sized to ICGx2 and drives them itself.
The memories' clock pins hang on a main-tree net through a buffer of their
own (``clock_memory_N``), the ungated subtree is delayed to the gated
registers' mean, and the log's root is delayed to the common 200 ps target.

We read the routed databases (slice: route-5, log: the rebuild after route-6
with the same clock flow) on their extracted parasitics, with the functional
constraints and propagated clocks. An arrival is the mean of the early and
late arrival of the rising edge at the sink, as in the clock report. Every
gated register sits under exactly one gate, so the gate depth in the tables
is the number of buffer levels between the gate and its registers.

Arrival by sink class at SS
---------------------------

pfu_slice, 103 x 98 um, skew 100.3 ps:

==============================================  =====  =====  =====  =====
sink class                                      count  min    mean   max
==============================================  =====  =====  =====  =====
memory clock pins (5 macros)                        9  163.8  175.9  189.9
gated, gate drives its registers (258 gates)    2,069  146.0  155.0  178.8
gated, two levels below the gate (41 gates)     3,747  193.0  210.7  230.3
gated, three levels below the gate (3 gates)      597  224.3  237.2  246.3
ungated registers                                 280  186.3  193.3  197.1
port registers, of the rows above                 570  155.3  200.1  220.8
all sinks                                       6,702  146.0  195.1  246.3
==============================================  =====  =====  =====  =====

pfu_log, 85 x 86 um, skew 74.1 ps:

==============================================  =====  =====  =====  =====
sink class                                      count  min    mean   max
==============================================  =====  =====  =====  =====
memory clock pins (3 macros)                        3  146.4  150.2  152.7
gated, gate drives its registers (2 gates)         17  128.4  129.5  130.5
gated, two levels below the gate (3 gates)        204  161.1  168.3  173.2
gated, three levels below the gate (2 gates)      402  190.4  195.3  202.5
ungated registers                                 372  180.3  186.4  190.5
port registers, of the rows above                 646  161.1  183.2  195.0
all sinks                                         998  128.4  185.2  202.5
==============================================  =====  =====  =====  =====

The slice's 570 port registers are its 280 ungated registers, 288 registers
under two-level gated trees and 2 under small gates. The log's 646 are 186
ungated registers and the 204 and 256 registers of the gates with two and
three levels (``u_writer.u_data_gate``).

Cause
-----

The spread is the depth of the gated trees. The main-tree buffers that drive
the gates switch within 13 ps of one another (124 to 137 ps at the late edge
in the slice, 96 to 99 ps in the log), so the main tree is balanced. Below
the gates nothing balances one gated tree against another, and each level
adds 20 to 30 ps at SS. The registers' arrival therefore follows the size of
their gate's net:

- In the slice, the 256 tracker link entries
  (``u_tracker.u_links.g_entry[*].u_gate``, eight registers each) and two
  synthesized gates of 9 and 12 registers have no tree and are the earliest
  sinks. The lookup's m and d stages (``u_lookup.u_m_gate``, 321 registers,
  ``u_lookup.u_d_gate``, 179) and queue entry 24 (97) have three levels and
  are the latest.
- In the log, the filter's decide registers under two small gates
  (``_5405_``, ``_5406_``, 17 registers) are the earliest, and the
  builder's entry registers (``u_builder.u_entry_gate``, 146, three levels)
  the latest.

Within a class the slice's arrivals still differ by 20 to 40 ps, from where
each gate taps the main tree and what it drives. The memory branches lead the
sinks' mean by design, by 19 ps on average in the slice (5 to 31 ps) and by
35 ps in the log. The ungated registers meet the gated mean through delay
buffers ahead of their subtree: three that the tree builder put in the
slice, and in the log one of the tree builder's and ``clock_ungated_delay_0``.
Sink clusters play no part: the registers of one leaf differ by 2.1 ps on
average in the slice (8.7 ps at most) and 0.7 ps in the log. No port branch
is delayed in either partition, and the log's two root delay buffers are
common to all of its sinks.

Is the spread needed
--------------------

For each path below, the skew is the capture clock's arrival less the launch
clock's, at the corner of the check, taking a port's clock at the sinks'
mean as the port budgets do. The last column is the slack with the two
arrivals made equal and the data path, hold buffers included, as it is. A
positive skew helps setup and costs hold.

pfu_slice:

===========  ==========================================================================  ========  =====  =====  =========
sinks        path                                                                        check     slack   skew  zero skew
===========  ==========================================================================  ========  =====  =====  =========
earliest     u_tracker.walk_active_reg to u_tracker.u_links.g_entry[233].value[1]_reg/D  setup SS  258.6  -43.8      302.3
earliest     u_tracker.u_links.g_entry[177].value[1]_reg to scan_out[0]                  setup SS  294.2  +39.8      254.4
earliest     scan_in[1] to u_tracker.u_links.g_entry[177].value[4]_reg/SI                hold FF    17.7  -28.3      -10.6
latest       u_lookup.c_index[2]_reg to u_lookup.m_key[29]_reg/D                         setup SS  421.9  +65.4      356.6
latest       u_lookup.d_unit[0]_reg to u_tracker.u_links.g_entry[183].u_gate.u_icg/ENA   setup SS  135.8  -29.8      165.5
latest       u_ingress.u_buffer.g_entry[4].value[32]_reg to u_lookup.m_key[32]_reg/D     hold FF     8.4  +26.1       34.5
memories     u_lookup.d_unit[1]_reg to u_tracker.u_payload.u_mem/wd_in[54]               hold FF    23.9  -40.9      -17.0
memories     u_lookup.d_key[0]_reg to u_lookup.g_way[3].u_way.u_mem/wdata_in[0]          hold FF    35.6  -43.1       -7.5
memories     u_lookup.h1_way[0]_reg to u_lookup.g_way[2].u_way.u_mem/ren_in              setup SS  200.1  -33.2      233.3
memory read  u_tracker.u_payload.u_mem/clk to u_tracker.w2_match_reg/D                   setup SS  489.5  +31.4      458.2
===========  ==========================================================================  ========  =====  =====  =========

pfu_log:

===========  ====================================================================  ========  =====  =====  =========
sinks        path                                                                  check     slack   skew  zero skew
===========  ====================================================================  ========  =====  =====  =========
earliest     u_filter.probe_run_reg to u_filter.decide_hit0_reg/D                  setup SS  180.2  -58.6      238.8
earliest     u_filter.decide_cleared_reg to u_filter.evt_cleared_reg/D             hold FF    11.8  +44.4       56.2
latest       u_builder.entry_record[40]_reg to u_filter.decide_same_key_reg/D      setup SS  531.4  -69.7      601.1
latest       u_ingress.message_record[87]_reg to u_builder.entry_record[87]_reg/D  hold FF     9.1  +19.7       28.8
latest       u_builder.entry_time[46]_reg to u_builder.time_middle[11]_reg/SI      hold FF     7.8   -5.3        2.5
memories     u_builder.entry_record[2]_reg to u_filter.u_way1.u_mem/wd_in[2]       hold FF    19.7  -33.1      -13.4
memories     u_builder.entry_record[19]_reg to u_staging.u_memory.u_mem/wd_in[19]  hold FF    13.3  -24.5      -11.1
memory read  u_filter.u_way1.u_mem/clk to u_filter.decide_hit1_reg/D               setup SS  354.3  -16.0      370.3
===========  ====================================================================  ========  =====  =====  =========

The memories' lead is needed. Write data and enables into the memories
keep their hold through it (-17.0 ps in the slice and -13.4 ps in the log
without it), which is what the tree script places the memory buffers for.
The read paths do not need it, and setup into the memories pays for it with
200 ps left.

The early and late gated registers are not needed. No setup path relies on
them (165 ps is the least setup slack at zero skew on the paths into and out
of these sinks), and where they touch hold they cost buffers: 44 ps on the
log's ``decide_cleared_reg`` to ``evt_cleared_reg`` and 26 ps on the slice's
ingress buffer to ``m_key``. The exceptions are small. The slice's
``scan_in[1]`` hop takes 28 ps of hold from an early link entry and would
miss by 10.6 ps without it, and the log's worst hold path inside the
partition takes 5.3 ps from a late entry register and would keep 2.5 ps.

Figures for integration
-----------------------

The clk insertion delay of the slice, over its 6,702 sinks, is 195.1 ps mean
and 246.3 ps at most at SS, and 124.2 ps and 158.8 ps at FF. The log's, over
998 sinks, is 185.2 ps and 202.5 ps at SS, and 120.5 ps and 133.1 ps at FF
(its 995 registers alone: 185.3 ps and 120.6 ps mean). The hold margin inside
the partitions, the worst hold slack at FF over paths that start and end at
their own registers and memories, is 2.7 ps in the slice
(``u_queue.u_entries.g_entry[14].value[11]_reg`` to
``u_queue.u_entries.g_entry[6].value[63]_reg/SI``) and 7.8 ps in the log
(``u_builder.entry_time[46]_reg`` to ``u_builder.time_middle[11]_reg/SI``).
Their port paths keep 11.9 ps and 7.0 ps.

The top
-------

The top's clk tree starts at the ``clk`` port in the middle of the lower
edge, where it splits three ways:

- The partition branch is three BUFx24 deep. One stands at the port, one
  (``clock_partition_middle``) in the strip above the slices, and one drives
  each group of pins (slices 0 and 1, slices 2 and 3, the log). The log's
  pin has two BUFx2 delay buffers of its own.
- Four register delay buffers (``clock_register_delay_0`` to ``3``) carry
  everything else. Below them the tree builder's two trees split off. One
  reaches the clock pins of the 25 register gates, 24 of which have a tree
  of their own below them, while ``u_registers.u_vpn_high_gate`` (ICGx2)
  drives its 13 registers itself. The other reaches the 312 ungated
  registers (``clk_regs``).
- The port-register branch (``clock_port_root``) leaves the same chain for
  four groups of ``u_registers`` link counters, 2 to 5 registers each behind
  9 to 12 BUFx2.

Four leaf repeaters serve far sinks. The sample gate takes its clock from
the leaf of the sensor's control launch flops and drives
``u_sensor/clk_sample`` alone. ``hclk`` has a small tree of its own with
three gates.

We read route-8's top after its first route-fix pass, the database of its
first sign-off run, routed and filled, on the extraction that the route-fix
stage wrote in its last round, with the partitions' route-7 views. Its clock network has the same 338 nets and
drivers as the clock stage's database, so no later stage changed the tree.
The method is the one used for the partitions, one corner a session. The
sessions reproduce route-8's final report, with setup 16.9 ps and hold 14.4
ps at SS, setup 192.3 ps and hold 10.4 ps at FF, and a register mean of
343.2 ps at SS and 233.5 ps at FF.

A partition's clk pin is a sink of the top, and its registers follow by the
latency of its own tree, which its Liberty folds into the checks at its
pins. To compare a partition with the top's registers we add its mean
register latency from its final report, as the clock stage does at SS. That
is 195.1 ps at SS and 124.2 ps at FF for the slice, and 185.3 ps and 120.6
ps for the log. The clock skew report (271.3 ps at SS in our session,
``u_command_station3.key_q[60]_reg`` against ``u_slice3/clk``) sets top
registers against bare partition pins, so it does not measure this spread.

Arrival by sink class
~~~~~~~~~~~~~~~~~~~~~

Partition clk pins in ps, at the pin and with the partition's tree added
(route-8):

================  =====  ==============  =====  ==============
pin                  SS  SS, tree added     FF  FF, tree added
================  =====  ==============  =====  ==============
``u_slice0/clk``  181.3           376.4  143.9           268.1
``u_slice1/clk``  178.1           373.2  140.6           264.8
``u_slice2/clk``  169.4           364.5  130.4           254.6
``u_slice3/clk``  169.1           364.2  130.1           254.3
``u_log/clk``     170.3           355.6  118.2           238.8
mean              173.7           366.8  132.6           256.1
================  =====  ==============  =====  ==============

The top's own sinks in ps from the ``clk`` or ``hclk`` port (route-8). A
gate's depth is the number of buffer levels between the gate and its
registers, as for the partitions:

======================================================  =====  ======  =======  ======  ======  =======  ======
sink class                                              count  SS min  SS mean  SS max  FF min  FF mean  FF max
======================================================  =====  ======  =======  ======  ======  =======  ======
register tree, ``u_command_station0.done_q_reg`` alone      1   274.9    274.9   274.9   195.9    195.9   195.9
register tree, 31 other leaves                            305   341.9    356.7   370.2   248.1    264.2   279.0
register tree, sensor launch leaf                           6   366.6    367.3   368.4   266.8    267.6   268.6
gate drives its registers (1 gate)                         13   292.7    294.6   295.8   190.1    192.2   193.5
two levels below the gate (21 gates)                    1,257   310.1    332.3   347.1   204.5    221.4   233.3
two levels, gate behind a leaf repeater (1 gate)           63   372.8    373.5   374.2   252.0    252.8   253.6
three levels, gate behind a leaf repeater (2 gates)       193   377.6    382.5   396.4   253.7    259.9   270.4
four levels, behind a second leaf repeater                  1   433.9    433.9   433.9   301.8    301.8   301.8
port group 0                                                2   361.3    361.3   361.3   222.0    222.0   222.0
port group 1                                                2   357.6    357.6   357.6   218.0    218.0   218.0
port group 2                                                5   353.9    354.0   354.2   209.4    209.6   209.8
port group 3                                                3   339.6    340.5   341.2   206.9    207.7   208.5
all clk registers                                       1,851   274.9    343.0   433.9   190.1    233.4   301.8
sensor ``clk_sample`` (sns_clk)                             1   398.8    398.8   398.8   286.1    286.1   286.1
hclk, ungated                                              20   100.6    102.1   104.2    64.7     65.8    67.6
hclk, gate drives its registers (1 gate)                   11    89.6     93.8    94.4    52.2     56.6    57.3
hclk, two levels below the gate (2 gates)                  64   122.0    122.7   123.3    76.0     76.6    77.1
all hclk registers                                         95    89.6    115.0   123.3    52.2     72.0    77.1
======================================================  =====  ======  =======  ======  ======  =======  ======

The clock report's mean (343.2 ps at SS, 233.5 ps at FF) differs from the
row of all clk registers because it takes the falling edge at the nine
falling-edge flops that launch the sensor's controls. Six of them make up
the sensor launch leaf (``clknet_leaf_27_clk_regs``), and the other three
share leaf 26 with one register at 366.4 to 366.7 ps at SS.

Cause
~~~~~

The partition branch takes 84.3 ps at SS to the output of
``clock_partition_middle``, 105 um above the port. From there the strip wire
takes 34.3 ps to the left group's buffer, 29.1 ps to the right one's and
15.0 ps to the log's, and the groups switch at 156.2, 152.1 and 129.2 ps.
The wire to the pins adds 21.9 and 25.2 ps on the left and 17.0 and 17.3 ps
on the right, and the log's two BUFx2 add 41.1 ps. The left group's wire
runs through the strip under the log, the stretch that route-7 found
crowded. Against the clock stage's placement estimate, routing made the left
pins 7.7 and 9.7 ps later and moved the others by 2.2 ps at most, so the
pins spread over 12 ps at SS against 3.5 ps at the clock stage and the
branch's 10 ps tolerance.

At FF the log's pin is 11.9 ps ahead of slices 2 and 3. Its last 41.1 ps at
SS are the two BUFx2, which take 23.5 ps at FF. The slices' groups end in
wire, which hardly changes with the corner (29.1 ps at SS and 28.7 ps at FF
from the middle to the right group).

On the register side the four delay buffers take about 20 ps each (88.3 ps
at the last output), and a repeater that ``repair_clock_nets`` put on the
next net (``wire2322``, 123.5 ps) feeds both of the tree builder's trees.
The gate tree's root (``clkbuf_0_clk``, 186.9 ps) stands in the strip right
of the log, and 22 of the 25 register gates' clock pins switch between 245.3
and 266.6 ps. The other three stand behind leaf repeaters, the skid gates of
stations 3 and 0 at 281.1 and 284.7 ps and the bus gate of command station 3
at 300.2 ps.

Below the gates the depth sets the arrival, as in the partitions. The gate
that drives its registers itself adds 44.8 ps at SS. Two levels add 64.5 to
79.5 ps, the least under the small gates of ``u_registers`` and the sensor
interface and the most under the stations' 97 and 99 registers. The skid
trees of stations 0 and 3 have three levels (99.0 and 100.7 ps) below their
late gates and make the latest class. One register of station 0's skid tree,
``u_channel.u_station0.skid_data[96]_reg``, stands 140 um from its leaf
buffer, and the leaf repeater half-way to it makes it the top's latest sink
at 433.9 ps.

The ungated tree stands on the wrong side of the log. Its 312 registers span
x = 62 to 263 um because of ``u_command_station0.done_q_reg`` at x = 62 um.
The other 311 lie between x = 186 and 263 um, right of the log or in the
strip below it. The box's middle (x = 163 um, y = 150 um) falls on the log,
and the tree's root and level-1 buffers stand left of it, from x = 106 to
141 um, the root ``clkbuf_0_clk_regs`` at the log's edge at y = 150 um. The
root wire to them from ``wire2322`` takes 38.1 ps. Two of the four level-2
nets cross the log back to their leaf buffers, taking 50.0 to 61.9 ps of
wire and arriving with 169 to 205 ps of slew. The other two go round it
through repeaters that ``repair_clock_nets`` added (``wire2318`` in the
strip below, ``wire2319`` above), and their wires after the repeater take
15.7 to 28.6 ps. The leaves arrive at 342 to 349 ps above the log, 349 to
368 ps along the strip and 356 to 370 ps across the log. ``done_q`` hangs on
a level-2 net without a leaf buffer and comes first at 274.9 ps.

The ungated mean is 24.4 ps after the mean of the two-level gated registers.
The partitions' flow delays the ungated subtree to the gated registers'
mean, but the top's flow has no such step, and here the ungated registers
are the late ones.

The port groups hang on ``clock_port_root`` and two repeaters along the
lower edge (``max_length2321``, ``wire2320``). The clock stage set each
group's BUFx2 chain to meet the registers' mean on its placement estimate
(365.5 to 378.4 ps against 371 ps at SS, in its log). Routed, the groups
arrive within 21.7 ps of one another, from 3.6 ps before the register mean
to 18.1 ps after it.

The sample gate's clock pin is on the sensor launch leaf at 370.6 ps, and
the sensor's pin follows at 398.8 ps at SS. The launch flops' falling edge
reaches them at 404.6 to 408.1 ps. The sensor keeps 158.9 ps of setup at SS
(``u_sensor/enable``) and 421.7 ps of hold at FF.

In ``hclk`` the address gate drives its 11 registers itself and comes first,
the ungated registers follow 8.3 ps later and the read and write data
registers, two levels below their gates, 28.9 ps later. Paths between hclk
and clk are bounded with no hold check, so this spread meets only hclk's own
paths. The worst hold between hclk registers at FF,
``u_ahb_slave.hresp_q_reg`` to ``u_ahb_slave.hrdata_q[16]_reg/SI``, keeps
16.9 ps with 10.3 ps of skew.

Against the plan
~~~~~~~~~~~~~~~~

The plan puts the top's registers where the partitions' registers are, at
the partitions' pins plus their tree latency, so that stations and partition
port registers meet and top-to-partition paths need little hold repair. The
clock stage sets this at SS on its placement estimate. Routed, the
partitions' registers arrive at 366.8 ps on average at SS and the top's at
343.2 ps, 23.6 ps early. At FF the figures are 256.1 and 233.5 ps, 22.6 ps
early. By partition, the top's mean is early against slices 0 and 1 by 33.2
and 30.0 ps at SS (34.6 and 31.3 ps at FF), against slices 2 and 3 by 21.3
and 21.0 ps (21.1 and 20.8 ps) and against the log by 12.4 ps (5.3 ps).

The offset grew in two steps after the balance (SS, in ps):

============================================  =========  ======  ======
point in route-8                              registers  target  offset
============================================  =========  ======  ======
clock stage, at the balance (its log)             370.9   364.3    +6.6
clock stage's database, placement estimate        355.7   363.1    -7.4
routed and extracted                              343.2   366.8   -23.6
============================================  =========  ======  ======

After the balance, ``repair_clock_nets`` put five repeaters on four long
clock nets, three of them on the register side (``wire2318``, ``wire2319``,
``wire2322``) and two on the port branch. Taken out again in memory on the
clock stage's database, they leave a register mean of 373.2 ps, so they took
17.5 ps off a balance that had already been struck. Routing then brought
every register's clock 0.6 to 30.4 ps earlier than the placement estimate
(12.5 ps on the mean) and the pins' mean 3.7 ps later.

The plan's estimate of 70 ps for the trunk to the partition pins compares
with 169.1 to 181.3 ps at SS. Its 30 ps spread for port registers holds for
the top's own twelve (21.7 ps), but the slices' registers, by their mean,
sit 21 to 33 ps after the top's at SS.

Paths across the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~

Launch and capture are the clock arrivals at the two ends at the corner of
the check, in ps. A partition end is taken at its pin plus its mean tree
latency, a port at the top's register mean as the port budgets take it, and
a gate's enable at the gate's own clock pin. Skew and zero skew are as for
the partitions. All figures are route-8's.

===================  ==================================================================================  ========  =====  ======  =======  =====  =========
between              path                                                                                check     slack  launch  capture   skew  zero skew
===================  ==================================================================================  ========  =====  ======  =======  =====  =========
port to slice        ``replay0_ready`` to ``u_slice0/replay_ready``                                      hold FF    10.4   233.5    268.1  +34.6       45.0
port to slice        ``replay1_ready`` to ``u_slice1/replay_ready``                                      setup SS   16.9   343.2    373.2  +30.0      -13.2
port to slice        ``replay2_ready`` to ``u_slice2/replay_ready``                                      setup SS   36.2   343.2    364.5  +21.3       14.9
top to partition     ``u_registers.fb_size_q[2]_reg`` to ``u_log/fb_size[2]``                            hold FF    20.6   206.6    238.8  +32.2       52.7
top to partition     ``u_command_station2.key_q[0]_reg`` to ``u_slice2/cmd_key[0]``                      hold FF    23.3   224.0    254.6  +30.6       53.9
top to partition     ``u_command_station1.key_q[55]_reg`` to ``u_slice1/cmd_key[55]``                    hold FF    29.1   223.5    264.8  +41.3       70.3
top to partition     ``u_reset_control.clk_rst_q_reg`` to ``u_slice0/rst_n``                             setup SS  204.3   343.8    376.4  +32.6      171.7
partition to top     ``u_slice0/page_record[52]`` to ``u_channel.u_station0.skid_data[52]_reg/D``        hold FF    28.3   268.1    264.0   -4.0       24.3
partition to top     ``u_slice1/page_record[27]`` to ``u_channel.u_station1.skid_data[27]_reg/D``        hold FF    61.8   264.8    227.4  -37.5       24.3
partition to top     ``u_log/marker_seen[3]`` to ``u_sequencer.marker_seen_q[3]_reg/D``                  hold FF    43.0   238.8    259.0  +20.2       63.2
partition to top     ``u_slice0/page_valid`` to ``u_channel.u_station0.u_skid_gate.u_icg/ENA``           setup SS  305.3   376.4    284.7  -91.7      397.0
partition to port    ``u_slice0/fault_ready`` to ``fault0_ready``                                        setup SS  180.6   376.4    343.2  -33.2      213.9
top to top           ``u_command_station0.done_q_reg`` to ``u_channel.u_station0.skid_data[33]_reg/SI``  hold FF    13.2   195.9    263.5  +67.6       80.8
top to top           ``u_registers.u_count_duplicates.count_q[0]_reg`` to ``count_q[31]_reg/D``          setup SS   62.1   369.9    346.8  -23.1       85.2
===================  ==================================================================================  ========  =====  ======  =======  =====  =========

The link inputs into the slices use the spread and pay for it. Their outside
clock is the top's register mean, and the slices capture 21 to 35 ps later.
At SS that is setup margin. ``replay1_ready`` keeps 16.9 ps, the top's worst
setup path, and would miss by 13.2 ps with equal clocks. At FF it is hold
lost. ``replay0_ready`` keeps 10.4 ps, the top's worst hold path, and would
keep 45.0 ps. Each ``replay_ready`` input carries two hold buffers, which
take 43.1 ps at SS and 18.5 ps at FF on ``replay1_ready``. With equal clocks
that path's own figures leave about 26.7 ps of hold at FF without the
buffers, and then about 29.9 ps of setup at SS. So the setup that these
inputs take from the spread goes mostly to hold buffers that the same spread
made necessary.

The 96 fault record inputs of each slice show the cost (skew of the slice's
capture against the top's mean at FF, hold buffers on the 96 inputs, median
slack in ps, route-8):

============  ==========  ============  =======  ========
slice         skew at FF  hold buffers  hold FF  setup SS
============  ==========  ============  =======  ========
``u_slice0``       +34.6           283     35.3     157.1
``u_slice1``       +31.3           276     38.4     154.3
``u_slice2``       +21.1             8     19.3     213.7
``u_slice3``       +20.8             1     19.1     215.0
============  ==========  ============  =======  ========

Every fault record input of slices 0 and 1 is buffered, 173 of the 192 with
three buffers. The route stage's hold repair put them in on global-route
parasitics at its 20 ps margin (the clock stage's database has 26 and 12).
Routed, the left slices capture only 10 to 14 ps later than the right ones
at FF, and their fault records keep a median 35 to 38 ps of hold against 19
ps, so the left branch probably read later still on global-route parasitics.
At SS the left slices' fault records keep about 59 ps less setup than the
right ones' (medians), although they capture 9 to 12 ps later.

From the top's registers into the partitions at FF, command stations 0 to 2
launch 30 to 42 ps before their slices capture. ``u_registers`` and the sequencer
launch from 20 ps after to 34 ps before the log captures. That costs hold
and is not needed for setup. The worst hold paths keep 20.6 ps (``fb_size``
into the log) and 23.3 ps (a command key into slice 2), and every such path
would keep 47 ps or more with equal clocks. Slice 1 has one hold buffer on
each of 27 command inputs. Setup into the partitions keeps 204 ps or more.
Command station 3, whose gate is late behind its leaf repeater, meets slice
3 within 11 ps and keeps 53.0 ps of hold.

From the partitions into the top, the early top registers give hold margin.
Station 1's skid registers capture 37.5 ps before slice 1 launches, and hold
keeps 61.8 ps. Where the skid tree is late (station 0, three levels) the two
clocks meet and hold keeps 28.3 ps, the least of these paths. With equal
clocks every such path would still keep 23 ps or more. Setup out of the
partitions keeps 305 ps or more, the least at gate enables. On the slices'
outputs to the ports the slices launch 21 to 33 ps after the top's mean,
which costs as much setup, with 180.6 ps left at the worst.

Inside the top the lone early register costs hold. ``done_q`` feeds station
0's skid scan chain 67.6 ps before it captures, through seven hold buffers,
and keeps 13.2 ps. The counters of ``u_registers`` lose 23.1 ps of setup
between leaves of the register tree and keep 62.1 ps.

Once its hold buffers are counted, no path across the boundary needs the
spread. It costs hold buffers on the inputs of slices 0 and 1 and on
top-to-partition paths, and setup on the slices' outputs.

What it leaves
~~~~~~~~~~~~~~

- The clock stage balances the register tree before ``repair_clock_nets``,
  whose repeaters then take 17.5 ps off the top's registers. Balancing after
  them would bring the clock stage's own figures back to the target.
- ``u_command_station0.done_q_reg`` alone stretches the ungated registers'
  box over the log. The tree's root stands at the log's left edge, and the
  two level-2 nets that cross back take 50 to 62 ps. Without that register
  the box lies right of the log or in the strip below it, so a branch of its
  own for it, as the port registers have, should let the tree stay there.
- The ungated registers arrive 24.4 ps after the two-level gated ones, with
  no step that balances the two.
- The partition branch is balanced at SS on the placement estimate. Routed,
  the left pins came out 8 to 10 ps later, and the log's BUFx2 pair leaves
  its pin 11.9 ps early at FF.
