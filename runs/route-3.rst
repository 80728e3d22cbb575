synth-6 to route-3: the third pass, routed to the router's own end
==================================================================

Run synth-6 took commit 3180e4f from a clean build folder with ``make
signoff``: the RTL without the rewind copies (finding 6 of the review of
the implementation), the clock gates split to leaf clusters (cts-7), repair
inside an incremental global route, the supply grid that climbs to M5
straps and reaches M8 and M9 only at M8 crossings, global-route
adjustments of 0.55 on M2 and 0.40 on M3, and detailed routing to its own
end on ten threads. The figures below are read from its logs and reports
(build/rru/logs, build/rru/reports); the session ended while detailed
routing was in its last iterations, before the final stage and the sign-off
run.

Stage times
-----------

.. code-block:: text

   1_synth: 247.60 s elapsed, peak memory 833420 kB
   2_1_floorplan: 21.95 s elapsed, peak memory 1196840 kB
   2_2_scan: 25.57 s elapsed, peak memory 1259768 kB
   2_3_tap: 11.13 s elapsed, peak memory 847572 kB
   2_4_pdn: 80.25 s elapsed, peak memory 2073796 kB
   3_1_place_gp: 356.23 s elapsed, peak memory 2310500 kB
   3_2_place: 202.24 s elapsed, peak memory 1996064 kB
   4_1_stitch: 43.52 s elapsed, peak memory 2027228 kB
   4_2_cts: 1224.47 s elapsed, peak memory 3181692 kB
   5_1_grt: 1316.46 s elapsed, peak memory 5167860 kB

The first attempt stopped at the placement pictures, because xvfb-run was
not installed on the machine; ``make signoff`` needs it (Debian's xvfb).

Timing by stage
---------------

At SS on core_clk with the flow's SDC, 5% OCV and uncertainty; hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - TNS (ps)
     - Failing
     - Hold FF (ps)
     - Guard band (ps)
   * - place-6
     - +66.8
     - 0
     - 0
     - not run
     - 75 (missed)
   * - cts-8
     - +0.3
     - 0
     - 0
     - +4.6
     - 60 (missed)
   * - grt-8, before repair
     - -245.3
     - -153,711
     - 2,364
     - -81.1 (SS)
     -
   * - grt-8
     - -122.4
     - -56,096
     - 1,655
     - +8.4
     - 50 (missed)

The tree stage ends with 107,330 cells (17,498.7 um2, 55.7% utilization),
global route with 108,807 (17,724.3 um2, 56.2%). Placement's worst paths run from u_gate.res_entry_channel[0] to
u_control.u_tokens.live (21 levels). The tree stage took 1,224 s (cts-6:
3,326 s). Global route with repair inside the incremental route ends at
-122.4 ps against -46.7 ps in grt-7, so the incremental repair kept what it
reached but reached less: this pass loses 122.7 ps from the tree to global
route, against 54.4 ps in the second pass. The cause is not yet read from
the paths.

Global route did not overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              501245        276757           55.21%             0 /  0 /  0
   M3             1017946        519504           51.03%             0 /  0 /  0
   M4             1024600        493387           48.15%             0 /  0 /  0
   M5             1210351        432986           35.77%             0 /  0 /  0
   M6              955880        312129           32.65%             0 /  0 /  0
   M7              962433         94738            9.84%             0 /  0 /  0
   Total          5672455       2129501           37.54%             0 /  0 /  0

.. image:: images/grt-8_congestion.png

Detailed route (route-3)
------------------------

Detailed routing started at 12:24 and ran to iteration 53 of 64 by the end
of the session. Its first iteration left 40,763 violations (route-2a:
71,191; route-2: 107,907), and the fifth left 6:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed
     - Peak (MB)
   * - 0
     - 40,763
     - 22:29
     - 40,440
   * - 1
     - 5,153
     - 32:19
     - 43,582
   * - 2
     - 3,323
     - 21:03
     - 43,582
   * - 3
     - 131
     - 9:14
     - 43,582
   * - 4
     - 6
     - 0:54
     - 43,582
   * - 5 to 53
     - 5, then 3 from iteration 21
     - up to 3:49 each
     - 43,582

First iteration by layer and type:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    669      0    562      0     71      0     19      0
   EOL                  0      0   1440      0    288      0    311      0     47      0     25      0      1
   Metal Spacing      163      0    734      0   1030      0    950      0    474      0    898      0      7
   Recheck             45      0   7786      0   5299      0   1808      0    578      0    135      0     24
   Short                0      1   2218    115    951     34    920     71    411      5    225      5      7
   eolKeepOut           0      0   9597      0   1037      0   1474      0    211      0    102      0     15

M6 metal spacing fell from 7,696 (route-2a) to 898 with the stacks off M6
and M7. The three violations left from iteration 21 on are metal spacing
on M6:

.. code-block:: text

   Viol/Layer          M6
   Metal Spacing        3

Their shapes and nets are not yet read; the next step is to read them
from reports/5_route_drc.rpt and fix them at their cause. Detailed routing
peaked at 43.6 GB on ten threads, with 24 GB of swap added by hand.
