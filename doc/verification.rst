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
       cycles, one page on all four links, a cancelled ASID reused, and at its
       end the case of ``+test=marker``.
     - DR-3, DR-7
   * - ``+test=marker``
     - Slice 0's marker queued behind 16 messages with staging full, a slow
       slave, and a replay of a page that slice 0 opened behind its marker,
       launched as soon as the driver sees CMD_DONE. A new fault on that page
       must be logged again. The run list already holds the twelve runs that
       the bench allows, so this case runs there inside ``+test=filter``.
     -
   * - ``+test=sensor``
     - Readings, the VALID rule, the alarm interrupt.
     - DR-9
   * - ``+test=random +seed=1``, ``+seed=2``
     - A seeded mix of all of the above, with a reset of each domain.
     -

Results
-------

The top's bench, throughput and coverage figures are from ``make ci`` on a
clean checkout. Its mutant figures are from the same mutants check, run after
``+test=marker`` was added. The partition draws run the same twelve tests on each
partition's RTL inside the top: the log's figures are from its whole sign-off
run (route-2), the slice's from its whole sign-off run (route-3).

================================  ==========  ===========  ===========  ===========
check                             bar         top          pfu_log      pfu_slice
================================  ==========  ===========  ===========  ===========
bench runs                        all pass    12 of 12     12 of 12     12 of 12
records_per_cycle                 4.0         4.000        4.000        4.000
entries_per_cycle                 0.5         0.500        0.500        0.500
mutants, all modules              26 of 30    28 of 30     30 of 30     30 of 30
mutants, control logic            14 of 20    19 of 20     18 of 20     20 of 20
line coverage                     90%         98.5%        99.3%        98.7%
branch coverage                   90%         98.7%        99.2%        99.0%
================================  ==========  ===========  ===========  ===========

Surviving mutants
-----------------

Each survivor is a weakness of the bench, listed here until a test catches it.
We applied the first three below to a copy of the RTL, and the twelve runs and
``+test=marker`` pass on each. Reading the RTL, we find that none of them can
change a port, but the sign-off's equivalence proof did not finish on any of
them. In the latest mutants check the sign-off set the ``top_station`` and
``slice_lookup`` mutants aside by its rule, without a proof, and drew others.

- ``log_filter``, the way kept for the message just ahead inverted. The mutant
  inverts the flag's whole next value outside reset, so the flag toggles in
  every cycle without a decision. Decisions and clear-scan wipes fall only on
  even slot cycles, and the slot phase and the flag leave reset together, so in
  every even cycle the flag holds the design's value.
- ``top_station``, the main register's load enable stuck at its free flag. The
  data register of slice 2's station then also loads when no word moves, but
  only while that station's valid is low, and the arbiter takes a station's
  word only while its valid is high.
- ``slice_lookup``, a constant in the flush branch, which sets the valid bit of
  the second history entry in slice 2 instead of clearing it. The bit is then
  high only in the cycle after a flush, while stages C, M and D are still
  empty, so no compare result is registered and the next advance clears it.
- ``top_sensor_interface``, temperature bit 4 stuck at 0. The specification
  gives nothing about the codes that a test could check.
- ``log_builder``, the upper timestamp half never counting, or cleared every
  cycle. It shows only after 2^32 cycles. A middle timestamp bit inverted shows
  only after about 2^21 cycles, past the bench's time budget.

Mutants caught by directed cases
--------------------------------

- ``log_clear``, the marker arrival inverted in the marker record. The command
  then completes before slice 0's marker reaches the log, so in the case of
  ``+test=marker`` the next command's window closes on that old marker, the
  replayed page enters the filter and its next fault is never logged.

Bench faults found
------------------

- ``+test=filter +seed=8`` failed at cycle 24348 ("slice 2 did not take the
  ASID 7 records"). The ASID 7 case limited its own pages to two per slice set
  but did not count pages that earlier cases had left open, and slice 2's set
  107 already held three. Its fifth page then held link 2's ready low, as
  the interface note's "Where requests meet" asks, and the bench's 300-cycle
  bound fired. The case now counts the open pages; seeds 1 to 12 of
  ``+test=filter`` pass, and the fixed bench still fails on the ``log_clear``
  mutant.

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
