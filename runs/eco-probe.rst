ECO routing probes on route-6
=============================

Run eco-2 (commit 580742e, runs/route-6.rst) repaired route-6's routed
database and then let the detailed router route the 1,076 nets that had lost
their wires. The router reported 2,007,494 violations at 30% of iteration 0
and grew to 48 GB with 6.8 GB of swap before it was stopped. Four probes on
a copy of route-6's 5_route.odb (234a081) measure how the installed router
treats a routed database, without any repair, so that the ECO stage can be
built on what it does. Each probe ran one OpenROAD session at 8 threads
with ``detailed_route -droute_end_iter 3``, under a watch that stopped it at a
fixed resident size (20 GB for the first, 32 GB for the others). The probe
script and its logs are not committed; the figures below are read from the
logs.

.. list-table::
   :header-rows: 1

   * - Probe
     - Database change
     - Guides read
     - Track assignment (vertical / horizontal wires)
     - Iteration 0
     - End
   * - keep
     - none
     - 1,439,723 (all nets)
     - 626,877 / 488,759
     - 10% after 2 min 29 s, 19.0 GB
     - stopped at 20 GB
   * - no guides
     - guides of all 120,145 routed nets removed
     - 0
     - not reached
     - not reached
     - DRT-0626, guide loading failed
   * - rip, no guides
     - wires of 1,092 nets (one in 110) destroyed, the other 119,053 nets
       lose their guides
     - 13,318
     - 5,651 / 4,511
     - 10% after 2 min 24 s, 17.9 GB
     - DRT-1231 on u_gate.g_entry[13].data[198]/D, then stopped at 32 GB
   * - rip, guides kept
     - the same 1,092 nets lose their wires, every guide stays
     - all nets
     - 626,877 / 488,759
     - 10% after 2 min 20 s, 18.9 GB
     - DRT-1231 on the same pin, then stopped at 32.8 GB

What they show:

* The router assigns tracks to every net that has a guide, routed or not:
  the count equals route-6's own first route. Removing the guides of the
  routed nets cuts it to the ripped nets alone, but the router needs at
  least one guide.
* Iteration 0 visits the whole die at the same pace as a first route
  (route-6: 10% after 1 min 12 s, 14.6 GB) and its memory grows the same way,
  however few nets are open. An ECO route on this block costs at least one
  whole-die pass, about 25 minutes, and the memory of a first route (39.8 GB
  at the end of route-6's iteration 0), so it cannot run beside another
  stage.
* The pin that stopped both ripped probes belongs to u_gate.g0_data[198],
  a net that kept its wires (found by replaying the probe's net order). The
  eco stage's retry loop removes the wires of such a net and starts again,
  which fits this case; it was not reached in eco-2.
* Ripping 1,092 nets did not reproduce eco-2's two million violations by the
  point each probe stopped (no count above 0 was printed before 10%). What
  eco-2 had in addition are 411 new or resized cells legalized into free
  sites (up to 18.5 um away). Wires of untouched nets that cross those sites
  on M1 and M2 keep their place over the new pins, which the router then
  reports as shorts. This is the cause to test first; the probes do not
  prove it.

eco-3: the crossing wires removed, the route in a session of its own
--------------------------------------------------------------------

Commits 4dbab09 and 2ba9197 take the wires off every net with a point,
segment, via or patch on M1 or M2 within 0.1 um of a changed cell, and
route the repaired database in a session that reads only it
(flow/scripts/eco_route.tcl). Eco-3 ran them on route-6's 5_route.odb in a
folder of its own (build set-up of 2ba9197, so the scan flops could be
sized), with the stage scripts called as ``make`` calls them.

.. code-block:: text

   before repair   core_clk setup -36.7 ps at SS (612 failing), hold -2.2 ps at FF
   repair          289 resized (264 flavour swaps, 25 up), 9 pin swaps, 1 clone,
                   10 hold buffers; 369 s, 5.7 GB
   estimate after  setup -0.3 ps (1 failing), hold +5.1 ps
   eco: 1152 more nets have wires across those cells on M1 or M2
   eco: 292 instances new, resized or moved; 1972 nets touched, 1960 of them lost their wires
   route session   1,439,775 guides; track assignment 626,917 / 488,769 wires
       Completing 10% with 0 violations.   elapsed 00:02:13, memory = 23344.46 (MB)
       Completing 20% with 0 violations.   elapsed 00:05:41, memory = 42730.24 (MB)
       Completing 30% with 1951422 violations.   elapsed 00:09:09, memory = 44602.72 (MB)

It was stopped there, with the machine's memory used up. The crossing
wires were not the cause: the count is that of eco-2. The route session
started lower than eco-2's (23.3 against 39.8 GB at 10%) but reached the
same size by 20%. What remains common to eco-2 and eco-3, and not to the
probes that stopped before 30%, is track assignment of every routed net
(the guides of all nets stay) together with repaired cells; the next probe
is the route with guides only on the opened nets and DRT-1231 handled on
the untouched nets around them.

Not run: any probe to the end of iteration 0. The ECO stage stays unmet;
doc/design_review.rst lists it.
