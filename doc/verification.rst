Verification
============

We verify the unit at the top level with one self-checking bench, ``pfu_tb``,
written from the interface specification. Its reference model
(``model/pfu_ref.sv``) predicts merges, new pages, fault-buffer entries, per-unit
replay order and every outcome from the accepted faults and the driver's
commands. Bus models drive the four fault links, the replay links, the AXI slave
with its memory image and the AHB-Lite master. The bench reaches nothing inside
the design, except in the build for ``make reset-skew`` (below). The partitions are tested where they stand.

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
       errors on rewritten beats. FB_ENABLE cleared and set again around five
       outstanding writes, which must stay below FB_PUT with the next write in
       the slot after them, and a move after six writes answered with FB_ENABLE
       at 0, which FB_PUT must show and the driver must read first.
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
     - ``hresetn`` falling 50 ps before the edge that takes the data of an
       FB_SIZE write behind CTRL = 1, and before the edges that sample reads
       behind an INT_STATUS clear and a CMD write. FB_SIZE must read its old
       value or the new one, and neither earlier write may run again. Then each
       reset alone and both together in every cycle of a bridge write and
       read, from a random start. Then ``hresetn`` falls at eight phases of the
       first cycle of an ERROR, with the master reset too. The slave must drive
       ``ahb_hreadyout`` high with OKAY from the second edge in the reset, and
       the first read after it must complete with 4 to 6 wait states. Built
       with ``+define+PFU_RESET_SKEW``, the bench splits the slave's reset at an
       edge that it reaches straight from the pin: flops run on, held-value
       gates close.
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
     - Readings, the VALID rule, the alarm interrupt. Every valid SNS_DATA
       read must match the temperature and droop codes of one sample of the
       sensor's view, at most one sample per 8 cycles after the one that
       matched the read before.
     - DR-9
   * - ``+test=random +seed=1``, ``+seed=2``
     - A seeded mix of all of the above, with a reset of each domain.
     -

Results
-------

The figures are from the sign-off's bench and mutants checks of each level and
the top's coverage check, run after the slave's fix for an ERROR cut by
``hresetn`` and the sensor comparison were added. The partition draws run the
same twelve tests on each partition's RTL inside the top. The partitions'
coverage figures are from their whole sign-off runs (route-2 for the log,
route-3 for the slice).

================================  ==========  ===========  ===========  ===========
check                             bar         top          pfu_log      pfu_slice
================================  ==========  ===========  ===========  ===========
bench runs                        all pass    12 of 12     12 of 12     12 of 12
records_per_cycle                 4.0         4.000        4.000        4.000
entries_per_cycle                 0.5         0.500        0.500        0.500
mutants, all modules              26 of 30    29 of 30     30 of 30     30 of 30
mutants, control logic            14 of 20    19 of 20     18 of 20     20 of 20
line coverage                     90%         98.5%        99.3%        98.7%
branch coverage                   90%         98.7%        99.2%        99.0%
================================  ==========  ===========  ===========  ===========

Surviving mutants
-----------------

Each survivor is listed here with the reason no test catches it. None of them
can change a port within the bench's time budget, but the sign-off's
equivalence proof did not finish on any of them. We applied the top's two
survivors by hand to a copy of the RTL, and the twelve runs pass on each.

- ``log_filter``, the way kept for the message just ahead inverted (top, all
  modules). The mutant inverts the flag's whole next value outside reset, so
  the flag toggles in every cycle without a decision. Decisions and clear-scan
  wipes fall only on even slot cycles, the flag is read only there, and the
  slot phase and the flag leave reset together, so in every even cycle the
  flag holds the design's value. No test can catch it.
- ``log_builder``, the constant in ``time_high + 16'd1`` (top, control logic),
  so the upper timestamp half never counts. The log's draw has the same half
  cleared in every cycle out of reset instead of in reset. Either shows only
  after 2^32 cycles.
- ``log_builder``, bit 5 of the middle timestamp half inverted in its next
  value (log, control logic). The bit then toggles in every cycle in step with
  the slot phase, and an entry takes its timestamp only on odd slot cycles,
  where the bit is right until the first carry into it, after 2^21 cycles.
  This is past the bench's time budget.

In the latest top draw the sign-off set a ``top_station`` and a
``slice_lookup`` mutant aside by its rule, without a proof, and drew others.

Mutants caught by directed cases
--------------------------------

- ``log_clear``, the marker arrival inverted in the marker record. The command
  then completes before slice 0's marker reaches the log, so in the case of
  ``+test=marker`` the next command's window closes on that old marker, the
  replayed page enters the filter and its next fault is never logged.
- ``top_sensor_interface``, temperature bit 4 of SNS_DATA stuck at 0. The
  sensor's walk from 420 reaches 415 at its 21st sample, so in
  ``+test=sensor`` a reading of 399 matches no sample of the sensor's view
  ("SNS_DATA temperature 399, droop 6 is no sample within 45 steps of step 10",
  cycle 897). The sign-off's mutants check now counts it as caught by
  ``+test=sensor``.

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

Design faults found
-------------------

- The ERROR case of ``+test=reset_bridge`` failed on the slave at cycle 8194
  ("hreadyout 1, hresp 1 with hresetn low, 2.778 ns after it fell in the first
  ERROR cycle"). At the first edge in the reset the bus's hready was still the
  slave's own hreadyout of the first ERROR cycle, which the reset branch took as
  a bus waiting on an ERROR sampled in reset, so it gave the second cycle. The
  slave now keeps a flag for an ERROR sampled in reset and finishes only that
  one. Since the slave takes its reset from a register, a copy of the RTL with
  the slave as it was passes the case: the fault no longer shows at the ports.

Other checks
------------

- ``make reset-skew`` builds the bench with ``+define+PFU_RESET_SKEW`` and runs
  ``+test=reset_bridge``. Where the slave's reset falls within 50 ps before an
  hclk edge, so that it comes straight from the pin, the bench splits that edge:
  the slave's flops run on while its held-value gates close. The run fails on a
  copy of the RTL with the slave's reset taken from the pin's synchronizer
  output (cycle 281, FB_SIZE left at 00000001 by a write of 00000400), and on
  the RTL it skews no edge and passes. ``make ci`` runs it.
- ``make fourstate`` runs the top in Icarus from unknown inputs and memories
  through both resets and a short legal sequence, and fails on any unknown
  control output. It fails on a copy of the RTL with one valid register's reset
  removed (``replay0_valid`` unknown at 33000 ps).
- ``make model`` runs the two Murphi models, described in *Protocol models*.
