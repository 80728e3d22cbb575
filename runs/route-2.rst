place-4 to route-2: the second routed pass
==========================================

The second pass starts again from synthesis, because the fitted layer RC of
route-1 changes every stage's estimates. It was run twice side by side from
commit 34182bb, which also changes the grid and the margins of global-route
repair. Run place-4 (to cts-5 and grt-6) kept the frozen RTL. Run synth-5 (to
place-5, cts-6, grt-7 and route-2) added the changes of commit 95dd902 to the
RTL, the flow SDC and the tree, which are described below. Both used four
threads to the tree and eight in global route.

Grid and repair margins (commit 34182bb)
----------------------------------------

The M9 straps of each net moved from 4.8 um to 7.2 um (columns of stacks 3.6
um apart in place of 2.4), which removes a third of the stacks through M3 to
M7. Global route's repair_design now works with 20% slew and load margins,
because sign-off read slews up to 587 ps against 320 ps on route-1.

Frozen RTL with the fitted RC (place-4, cts-5, grt-6)
-----------------------------------------------------

Placement met +41.7 ps, and its worst endpoints were all SE pins of scan
flops, timed from the scan_en port. The paths from u_gate.res_entry_channel
read +61.7 ps. The tree stage spent 480 of its 600 repair iterations on one
clock gate's SE pin, at -64.3 ps throughout:

.. code-block:: text

   533+ | 0 | 200 | 53 | 0 | 10 | +0.0% | -64.263 | -230600.9 | -15279.2 | 3863 | u_gate.g_entry\[10\].u_fill_gate.icg_split1/SE

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Cells
   * - cts-5, before repair
     - -572.9
     - -129,080
     - -122.8
     -
   * - cts-5
     - -100.7
     - -6,822
     - +7.0
     - 110,388
   * - grt-6, before repair
     - -255.3
     - -449,498
     - -101.9
     -
   * - grt-6
     - -183.3
     - -445,122
     - -65.6
     - 112,015

Global route did not overflow. Repair reached -104.1 ps on its own estimates,
again with an SE pin worst, and hold +10.0 ps with 643 buffers, but the
second route that follows them lost both (-183.3 ps and -65.6 ps at FF). This
run went no further.

RTL, SDC and tree changes (commit 95dd902)
------------------------------------------

The worst paths of route-1 ran from u_gate.res_entry_channel through the
48-way select of the head's channel count (16 bits), its compare with zero,
the hit and miss decision and a fanout to every channel's count, 24 cells in
all. rru_rewind now decides hits and misses from each channel's own flags
(count zero, count one, open) and the selected epoch compare, so the selected
count only feeds the decremented value. The flags of 0 and 1 share one compare
of the upper 15 bits. tests/rewind_equiv/run.sh proves the new module
equivalent to the frozen one with Yosys (registers matched by name, an
unknown in the frozen module free), in 252 s; its control, without the open
flag, is not proven within 600 s and fails. The testbench (17 of 17),
coverage and mutants pass on the new RTL. The mutant draw changed numbers
only: its survivors 24, 95, 98 and 109 are the same four edits as 25, 94, 97
and 107 before, whose proofs stand in tests/mutants/.

Synthesis gives 95,807 cells and 13,976.8 um2 (synth-5), 330 cells more and
9.0 um2 more than synth-4. A first version that compared each channel's count
with one separately gave 95,969 cells.

The flow SDC now sets no timing from the scan_en port. Neither sign-off mode
times it, and in every stage its paths took the repair budget (see cts-5).
check_setup then reports the SE pins as unconstrained, and the flow's check
drops them and nothing else (tests/check_setup_filter.tcl, with a planted D
pin in `make check-cases`).

After the tree, repair_clock_nets cuts leaf nets longer than 40 um, because
route-1's sign-off read clock slews up to 266.8 ps on 128 register clock
pins. It added 147 buffers on 111 nets, and the farthest sink of any clock net
moved from 111 um to 52.6 um from its driver.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - TNS (ps)
     - Hold FF (ps)
     - Cells
   * - synth-5 (ideal clocks, no wires)
     - +243.1
     - 0
     - not run
     - 95,807
   * - place-5
     - +75.9
     - 0
     - -12.7 (ideal clocks)
     - 100,571
   * - cts-6, before repair
     - -583.6
     - -212,238
     - -95.1
     -
   * - cts-6
     - +7.7
     - 0
     - +4.7
     - 111,687

Placement met its 75 ps guard band for the first time. Its worst path now
runs from u_control.u_ckpt.arm_channel to the channel counts (27 cells). The
tree repair ended at +1.3 ps, having resized 1,363 cells and inserted 84
buffers, and hold repair added 6,076 buffers, after which setup read +7.7 ps with no failing endpoint, against
-79.7 ps for cts-4 and -100.7 ps for cts-5. Setup skew reads 306.4 ps on
core_clk, between a register at 689.7 ps and a clock gate's clock pin at
395.0 ps.

Global route (grt-7)
--------------------

Global route of cts-6 took 32 minutes on eight threads and did not overflow.
The usage of M6 fell from 31.6% in grt-5 to 28.7%, with 1.2% more M6
resource once the stacks were thinned.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              705563        364069           51.60%             0 /  0 /  0
   M3             1249751        611794           48.95%             0 /  0 /  0
   M4             1024888        466835           45.55%             0 /  0 /  0
   M5             1246356        399638           32.06%             0 /  0 /  0
   M6              945220        271300           28.70%             0 /  0 /  0
   M7              945411         98715           10.44%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - grt-7
     - Setup SS (ps)
     - TNS (ps)
     - Failing
     - Hold SS (ps)
     - Hold FF (ps)
   * - before repair
     - -80.9
     - -21,118
     - 1,269
     - -94.6
     - -99.3
   * - after repair and a second route
     - -46.7
     - -4,490
     - 554
     - +23.0
     - -21.5

Against grt-5 (-200.6 ps, 3,662 endpoints) the worst slack improved by
154 ps. Repair reached -27.8 ps on the first route's estimates, with
u_control.u_tokens.free_token worst, and hold +10.0 ps with 207 buffers.
fab_clk has +186.4 ps. The block has 112,881 cells, 18,411.3 um2 of
cells and 57.7% utilization.

.. image:: images/grt-7_congestion.png

The congestion is hottest under the two checkpoint macros in the north-west,
as in grt-3 and grt-5.

Detailed route, final stage and GDS (route-2)
---------------------------------------------

Detailed routing again ran its first iteration only, on twelve threads, in
47 minutes (52 minutes for the stage with pin access) and 43.8 GB at its
peak. It left 107,907 violations, against 110,761 in route-1. M6, where the
stacks' landings had caused most violations, fell by a third, while M5 rose:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1359      0   2064      0    290      0     47      0
   EOL                  0   2424      0    699      0    734      0    195      0     69      0      9
   Metal Spacing      157   2461      0   2605      0   6260      0   5319      0   7807      0     34
   Recheck             41   9927      0   6752      0   2277      0    624      0    235      0     39
   Rect Only            0   4225      0   1564      0   4607      0   7769      0    310      0      3
   Short                0   5854    296   2052     68   2200    181   2211     25    812     11     17
   eolKeepOut           0  13227      0   2951      0   4622      0   1868      0    494      0     83

.. list-table::
   :header-rows: 1

   * - Layer
     - route-1
     - route-2
   * - M2
     - 38,352
     - 38,119
   * - M3
     - 16,950
     - 16,625
   * - M4
     - 20,953
     - 20,714
   * - M5
     - 15,176
     - 17,992
   * - M6
     - 14,852
     - 9,732
   * - M1, M7 and vias
     - 4,478
     - 4,725
   * - all
     - 110,761
     - 107,907

M2, crowded by pin access, still holds a third of the violations, and one
iteration cannot clear them. The final stage took 5 minutes and the GDS 24
seconds. Extracted timing, with the SPEF read for each corner:

.. code-block:: text

   corner   clock         setup WNS      setup TNS    failing     hold WNS
   slow     core_clk         -110.5       -35082.8       1488         14.1
   slow     fab_clk           190.0            0.0          0         13.1
   slow     reg_clk          5732.0            0.0          0         16.0
   fast     core_clk          242.6            0.0          0        -26.0
   fast     fab_clk           361.0            0.0          0         -0.1
   fast     reg_clk          5854.3            0.0          0          4.3

Setup on core_clk is 175.6 ps better than route-1's (-286.1 ps), and its
total negative slack fell from -479,200 ps to -35,083 ps. Hold at FF is
8 ps worse (-26.0 ps).

.. image:: images/route-2.png

The project's own checks on the final database of route-2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - final checks
     - pass: SLVT 8.4% of logic cells, rows 51.3% used, placement legal
   * - floorplan check
     - pass
   * - four-state reset run (synth-5 netlist)
     - pass
   * - stage gates
     - 3 failed: core_clk after the tree +7.7 ps against 60 ps, at global
       route -46.7 ps against 50 ps, extracted -110.5 ps against 0 ps;
       placement and every fab_clk and reg_clk gate pass
   * - correlation
     - 2 failed: global route reads 52.6 ps above extraction on average
       (deviation 13.1 ps), largest 88.1 ps, 321 of the 500 worst endpoints
       beyond 50 ps; capacitance within 10% on every layer (M2 -1.9% to M7
       +5.7%)

The fitted RC brought every layer's capacitance within 4% to 6% of
OpenRCX, against -11.8% on M3 and -25.2% on M7 with the platform's values.
The slack difference that remains comes from the detailed route's detours,
which global route cannot see. The endpoints furthest apart are the
checkpoint write data (u_control.u_ckpt.w_wdata), at about +30 ps in global
route and -55 ps extracted.
