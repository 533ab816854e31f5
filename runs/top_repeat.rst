Repeatability of the top's clock stage
======================================

The partitions rebuild byte-identical databases, but the top did not. From
the same placement and at the pinned four threads, its clock stage wrote the
same DEF and a different database, and its detailed route and route_fix
then drifted (release_1_0.rst). We ran the clock stage several times from
route-10's ``place.odb`` (md5 ``ebb58c55b1946aba99f830cb2fd2f5d3``) with
route-10's partition views and reports, each run as
``DESIGN=pfu_top BUILD_DIR=build/pfu_top PARTITION_VIEWS=build openroad
-no_init -exit -threads 4 flow/pfu_top/clock.tcl``, and kept each
``clock.odb`` aside.

Comparison
----------

Each database was read again and written out three ways: a DEF, the
instances in id order (id, name, master, location, orientation, status),
and the nets in id order with their pins' ids and names.

Two runs of the current scripts gave different databases. Their DEF files,
logs and reports were identical. Route-10's own clock database differs from
both and writes the same DEF. The connectivity was equal too, once the nets were
compared by name and with pin ids dropped. What differed was the ids:

- 35 instance ids held other instances, all of them hold buffers from the
  stage's hold repair (``hold2326`` to ``hold2360``). Every one of those ids
  had belonged at placement to a long-wire buffer (``wire2221`` to
  ``wire2308``) on a scan hop of the old chain order.
- 72 nets listed their pins in another order or with other pin ids. They are
  the nets of those hold buffers and the supply nets.

Cause
-----

Restitching chains 10 and 11 by leaf leaves 39 of those long-wire buffers
without loads (36 on chain 10, 3 on chain 11), and ``remove_dead_buffers``
in ``flow/lib/tree.tcl`` deletes them. It visited its candidates in the
order of ``lsort -unique`` over their instance handles. A handle's text is
the object's memory address, which changes from one session to the next, so
the buffers and their output nets were deleted in another order each run.
The database gives freed ids to the next objects created, so the hold
buffers that the repair adds next took the 39 ids in another order. Names and
places stay the same, so the DEF cannot show it. The partitions remove no
buffer at that step, and so repeat.

The route stage's tools walk instances and nets in id order, so a clock
database with the same netlist under other ids is a likely reason why the
detailed route and route_fix came to differ. In the check below, the route
stage repeated once the ids did.

The same procedure kept the upstream driver of each deleted buffer as a
handle for its next pass. If that driver was itself deleted later in the
same pass, the next pass would use a handle to a deleted object. No deleted
buffer here drives both a scan input and another candidate, so it did not
happen in these runs.

Fix
---

``remove_dead_buffers`` takes and keeps candidates by name, visits them in
``lsort -unique`` order of their names, and looks each one up again at every
pass. A name that no longer finds an instance is skipped. The same buffers
are removed as before, in one fixed order.

No other cause turned up in ``flow/pfu_top/clock.tcl``, ``route_fix.tcl``,
``route.tcl`` or ``flow/lib``. Every other sort is by a name, a coordinate
or a count, and the sort over clock leaves by flop count is stable over a
list built in name order. Dicts keyed by handles are only read in the order
that they were filled.

Evidence
--------

========================  ========================  ====================================  ========
clock run                 scripts                   clock.odb md5                         time (s)
========================  ========================  ====================================  ========
route-10 build            main                      ``71a5b4ed314c024840ac91a2ebfd0d63``  \-
first                     main                      ``c5d70459c46278d8cb2598301fbb1863``  151
second                    main                      ``00805610e4e55f111b7c9c293a3c1a85``  153
third                     fixed, with a trace line  ``4b61308cc7c02ae5ab196e5768050de8``  136
fourth                    fixed                     ``4b61308cc7c02ae5ab196e5768050de8``  139
fifth                     fixed                     ``4b61308cc7c02ae5ab196e5768050de8``  138
sixth                     fixed, as committed       ``4b61308cc7c02ae5ab196e5768050de8``  140
========================  ========================  ====================================  ========

All seven databases write the same DEF (md5
``49c90905a6d431025646bc832b95fe71``), and the six runs here wrote the same
log and reports. The fixed runs' instance and net dumps are identical to one
another. The trace line in the third run printed each name that no longer
found an instance, and it printed none.

The route stage then ran twice from the fixed clock database at four
threads (``flow/pfu_top/route.tcl``). Both runs wrote the same global-route
and routed databases, the same reports, and the same log apart from run
times and memory. Each route ended with no router marker, 149,682 um of
wire and 107,290 vias. route_fix and the later stages were not run again.

==========  ====================================  ====================================  ========
route run   grt.odb md5                           route.odb md5                         time (s)
==========  ====================================  ====================================  ========
first       ``5bd036b3c51e9411d82ba4780f16118e``  ``07951bd02c7144e9b61ad84e64a6f268``  2,645
second      ``5bd036b3c51e9411d82ba4780f16118e``  ``07951bd02c7144e9b61ad84e64a6f268``  2,460
==========  ====================================  ====================================  ========
