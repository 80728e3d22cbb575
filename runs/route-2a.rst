route-2a: the first routing iteration with the trunk rule at double spacing
==========================================================================

Run route-2a read the global-route database of route-2 (commit 95dd902) and
ran the first iteration of detailed routing again, on ten threads, after one
change: the non-default rule of the clock trunks asks for double spacing
only. In route-2 it asked for double width as well, and no layer's width
table holds the doubled width, so every trunk segment was reported as "Rect
Only" (18,478 markers in route-2).

Its build folder was lost with the machine before its files could be
committed; the figures below are those read from its log and its violation
report at the time.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after iteration 0
     - Wall time of the iteration
     - Peak memory
   * - route-2 (12 threads)
     - 107,907
     - 47 min
     - 43.8 GB
   * - route-2a (10 threads)
     - 71,191
     - 69 min (4,168 s)
     - 41.1 GB

"Rect Only" markers are gone. By layer, M2 holds 31.8k of the 71.2k
(eolKeepOut 12.5k, pin-access Recheck 9.7k, shorts 5.3k of which 2.6k on
clock nets, end-of-line 2.3k), M3 13.6k, M4 9.6k, M5 4.0k, M6 9.0k and the
via layers about 2.9k. Of M6's 7,696 metal spacing markers, 5,576 of those
listed lie on supply shapes at x = 1.6 um modulo 3.6 um, which is the column
of single-cut stacks from the M2 rails to the M9 straps at every rail
crossing.

In route-2's report 22,463 of the 58,500 listed markers were on clock nets,
most of them on the trunks from the tree's root to the clock gates.

What it decided
---------------

* The trunk rule stays at double spacing (commit 389b2b5).
* The supply stacks are taken off M6 and M7 except where an M8 strap
  crosses: the rails climb to M5 straps under the M9 straps, and M5 joins
  M8 and M9 only at M8 crossings, 6.75 um apart (commit 3180e4f). pdngen
  built the new grid on the placed database of route-2 with every shape
  connected and no failed via. Its drop is measured on the next routed run.
* Global route keeps back 55% of M2 and 40% of M3 (from 40% and 30%),
  because M2 and M3 held 64% of the first iteration's violations while M5
  to M7 used 10% to 32% of their tracks at global route (grt-7).
* Detailed routing is pinned at ten threads (41.1 GB at the peak, on a
  machine of 48 GB).
