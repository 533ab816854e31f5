Release 1.0: the release run from a clean checkout
==================================================

The release run rebuilt every level from a clean checkout and judged each
with ``signoff run --release``, which applies the release bars, fails any
open item and holds the main figures to ``runs/signoff.csv`` (within 2%, a
slack within 2% of the period).

How it ran
----------

- ``git clone`` of the repository into an empty folder, with ``build/`` a
  link to an empty folder; the clone stood at commit c0a6737 while the
  partitions and the top's first stages ran, and at 073b3ee from the top's
  route on. The files that those stages read are the same in both commits,
  and in every later commit of this release (073b3ee changed only
  ``flow/pfu_top/route_fix.tcl``, the run records and the pending list).
- ``make -j3 -k signoff RECORD=--release THREADS=4``: each level to GDS, the
  three whole ``signoff run``\\ s with ``--release`` (partitions first), the
  own checks and ``make handoff``.

Two earlier starts stopped and are part of the record:

- the first ran the top's floorplan before the partitions existed (ORD-0001:
  ``build/pfu_slice/views/pfu_slice.lef does not exist``). The top's rules
  named the partitions' views by wildcard, which finds nothing on a clean
  build. Commit c0a6737 names them file by file;
- the second asked for ``--release --record`` together, which signoff
  refuses (``SIGNOFF ERROR: CI and releases compare figures with the
  record; write it in a run of your own``). The record comes from the
  whole runs of route-7 (partitions) and route-9 (top).

Verdicts
--------

Every level passes with the release bars (``runs/release_1_0_signoff.txt``)::

  SIGNOFF PASS pfu_slice: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS pfu_log: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS pfu_top: 30 passed; not applicable: lock, frozen, antenna, faults

The check ``record`` passes at each level (16, 16 and 17 figures within 2%
of ``runs/signoff.csv``). The top's figures in the release run: setup +5.9
ps, hold +6.2 ps (the record's route-9 run: +3.8 and +5.0), cell area
1,405.6 um2, wire length 149,750 um, power 235.45 mW. Its DRC drew the same
212 windows with no judged marker and 177,190 markers of rules that stock
blocks break too. The mutant survivors are the same two as in route-9's run
(``rtl/log_filter.v:202`` in the full draw, ``rtl/log_builder.v:51`` in the
control draw).

``make signoff`` itself ends with an error, since its own checks fail on flat
timing (below); the three sign-off runs and the hand-off ran to the end
under ``-k``.

The lock check reads N/A in this folder, which has no specification lock
beside it; in the working tree the same configurations compare it and pass
(``runs/pfu_top_signoff.txt``).

Against the working build
-------------------------

- The partitions came out byte-identical to the working build's route-7
  databases at every stage (synthesis netlist, floorplan, grid, placement,
  clock, route, final database, LEF and Liberty views). Their GDS files
  differ only in the structures' time stamps: KLayout's layout comparison
  finds them equal.
- The top's synthesis, floorplan, grid and placement are byte-identical.
  Its clock stage wrote the same DEF but a different database, and from
  there its detailed route differs slightly: route_fix's first extraction
  read setup +9.9 ps and hold -3.5 ps (route-9: +9.4 and -3.1), its last
  +5.9 and +6.2 ps (route-9: +5.3 and +6.6), and the final report at SS
  setup +5.9 ps, hold +6.2 ps (route-9: +3.8 and +5.0).

Own checks and hand-off
-----------------------

``make own-checks`` in the release folder: eight of nine pass, as on
route-9. Flat timing fails on hold from the link inputs::

  FAIL flat ss  func  setup 9.8 / 0.0  hold -19.1 / -54.9  ...  boundary 9.8 / 12.2
  FAIL flat ss  shift setup 351.4 / 0.0  hold -13.2 / -27.6  ...  boundary 2410.5 / 12.2
  FAIL flat ff  func  setup 163.5 / 0.0  hold -11.7 / -31.3  ...  boundary 163.5 / -11.7
  FAIL flat ff  shift setup 600.9 / 0.0  hold -11.9 / -34.7  ...  boundary 2587.0 / -11.9

``make handoff`` wrote 38 files and a MANIFEST in ``build/handoff`` (clean
tree at 073b3ee). Its GDS merge copied 67 kit cells of the top's stream
under the prefix ``pfu_top_``, because they differ from the partitions'
copies: the top's stream is written with the partitions' streams among its
cell libraries, so a kit cell that the top and both partitions use is read
three times and its shapes and labels are added up (``INVx1_ASAP7_75t_L``
holds 156 shapes and 18 labels in the top's stream against 52 and 6 in the
kit). The geometry is the same; the fix, streaming the top with the kit's
cells only and letting the merge put the partitions in, changes the top's
GDS and was not made in this release.
