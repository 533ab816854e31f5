Verification
============

We verify the unit at the top level with one self-checking bench, ``pfu_tb``,
written from the interface specification. Its reference model
(``model/pfu_ref.sv``) predicts merges, new pages, fault-buffer entries, per-unit
replay order and every outcome from the accepted faults and the driver's
commands. Bus models drive the four fault links, the replay links, the AXI slave
with its memory image and the AHB-Lite master. The bench reaches nothing inside
the design. The partitions are tested where they stand.

Bench runs
----------

Every run checks, throughout, that each accepted fault gets exactly one outcome
in per-unit arrival order, that each page with stalled requests reaches the
driver, that no write lands between GET and PUT, and that the entries, counters,
``irq`` and the link rules hold.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Run
     - What it drives
     - Review cases
   * - ``+test=workload``
     - Sustained traffic on all four links after a replay has emptied the
       trackers, and a window with new pages always waiting and the slave always
       ready. Fails below 4.0 records or 0.5 entries per cycle, and gives the
       activity for power.
     - DR-8
   * - ``+test=replay``
     - Replay and cancel by page and by ASID, commands against live traffic, a
       dropped command, a full tracker replayed by ASID with units that fault
       again on unmapped pages.
     - R2-2
   * - ``+test=command``
     - The second record on a page swept across the command's arrival, a record
       held at D by a fifth page, timestamps past 16 bits, and a merge waiting in
       the pipeline across a queue-full hold.
     - DR-1
   * - ``+test=full``
     - A fifth page in one set, merges into every way of a set replayed by
       page, one unit with 130 stalled requests, a full tracker, queue, staging
       and fault buffer, 20 and 40-cycle responses with a slow driver, pointer
       wrap, FB_SIZE of 0 and 1.
     - DR-2, R2-3
   * - ``+test=axi_error``
     - Ready patterns, SLVERR and DECERR with later writes outstanding, EXOKAY,
       errors on rewritten beats.
     - R2-1, DR-2
   * - ``+test=ahb``
     - Register map, wait states, ERROR for other sizes and during the clk reset,
       the first access after each reset.
     - DR-5
   * - ``+test=reset_clk``
     - ``rst_n`` alone at its minimum length in mid-traffic, with a command
       running and with a command written during the sweeps.
     - DR-4, R2-5
   * - ``+test=reset_bridge``
     - Each reset alone and both together in every cycle of a bridge write and
       read, from a random start.
     - DR-5
   * - ``+test=filter``
     - Two pages of one filter set from two slices at offsets of -4 to +4
       cycles, one page on all four links, a cancelled ASID reused.
     - DR-3, DR-7
   * - ``+test=sensor``
     - Readings, the VALID rule, the alarm interrupt.
     - DR-9
   * - ``+test=random +seed=1``, ``+seed=2``
     - A seeded mix of all of the above, with a reset of each domain.
     -

Results
-------

The top's bench, throughput, coverage and mutant figures are from ``make ci``
on a clean checkout. The partition draws run the same twelve tests on each
partition's RTL inside the top: the log's figures are from its whole sign-off
run (route-2), the slice's from its whole sign-off run (route-3).

================================  ==========  ===========  ===========  ===========
check                             bar         top          pfu_log      pfu_slice
================================  ==========  ===========  ===========  ===========
bench runs                        all pass    12 of 12     12 of 12     12 of 12
records_per_cycle                 4.0         4.000        4.000        4.000
entries_per_cycle                 0.5         0.500        0.500        0.500
mutants, all modules              26 of 30    27 of 30     30 of 30     30 of 30
mutants, control logic            14 of 20    18 of 20     18 of 20     20 of 20
line coverage                     90%         98.5%        99.3%        98.7%
branch coverage                   90%         98.7%        99.2%        99.0%
================================  ==========  ===========  ===========  ===========

Surviving mutants
-----------------

Each survivor is a weakness of the bench, listed here until a test catches it.

- ``log_filter``, the way kept for the message just ahead inverted. The
  back-to-back filter cases at every offset we tried never reach the state it
  changes.
- ``top_station``, the main register's load enable stuck at its free flag. It
  may change nothing at the ports; the equivalence proof did not finish.
- ``top_sensor_interface``, temperature bit 4 stuck at 0. The specification
  gives nothing about the codes that a test could check.
- ``slice_lookup``, a constant in the flush branch, and ``log_clear``, the
  marker arrival inverted. Neither has been analysed yet.
- ``log_builder``, the upper timestamp half never counting, or cleared every
  cycle. It shows only after 2^32 cycles. A middle timestamp bit inverted shows
  only after about 2^21 cycles, past the bench's time budget.

Known gaps
----------

- ``hresetn`` falling in the first cycle of an ERROR in normal operation, with the
  master reset at the same time, lets the slave finish that ERROR for one hclk
  edge. No run drives it, and the bench's reset check would flag it. Either the
  slave needs one more state flag or the specification allows that edge.

Other checks
------------

- ``make fourstate`` runs the top in Icarus from unknown inputs and memories
  through both resets and a short legal sequence, and fails on any unknown
  control output. It fails on a copy of the RTL with one valid register's reset
  removed (``replay0_valid`` unknown at 33000 ps).
- ``make model`` runs the two Murphi models, described in *Protocol models*.
