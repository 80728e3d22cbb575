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

Sign-off (route-2)
------------------

``signoff run signoff/rru.toml -j 12`` was started on the final database of
route-2 (commit 95dd902, with the pending list of route-1's whole run). Every
check but ir and routing had ended after 67 minutes:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 52 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        17 of 17 items passed, 64 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  placement    4 of 4 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  crossings    6 of 6 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  grid         7 of 7 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 326 s
   PASS  gatesim      24 of 24 items passed, 522 s
   OPEN  lvs          6 of 7 items passed, 770 s
   OPEN  drc          3 of 32 items passed, 773 s
   FAIL  rtl          5 of 6 items passed, 987 s
   PASS  power        5 of 5 items passed, 1111 s
   PASS  parasitics   3 of 3 items passed, 1223 s
   OPEN  electrical   1 of 13 items passed, 1223 s
   PASS  macros       19 of 19 items passed, 1228 s
   OPEN  slack        33 of 36 items passed, 1229 s
   PASS  corners      11 of 11 items passed, 1229 s
   PASS  exceptions   3 of 3 items passed, 3999 s
   OPEN  clocks       20 of 22 items passed, 4007 s
   PASS  constrained  19 of 19 items passed, 4007 s
   PASS  sdc          22 of 22 items passed, 4011 s

ir passed next, after 4,316 s:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4316 s

Its drop is 0.92% on VDD and 1.67% on VSS at 78.9 mW (route-1, with straps
every 4.8 um: 0.80% and 0.89%), within the 3% limit. The run was stopped
before routing ended.

Against route-1, exceptions, constrained and sdc now pass outright, and the
clocks check passes its port skew items (route-1: 77.1 ps against 58.8 ps on
208 port registers). Clock slew exceeds 60 ps on 22 register clock pins
(route-1: 128), but the worst reads 362.8 ps at
u_control.u_ckpt.g_staging[4].field_value[16] (route-1: 266.8 ps), so cutting
leaf nets at 40 um did not reach every long leaf. Setup misses by 110.5 ps at
SS in func only (1,488 endpoints), hold by 26.0 ps at FF between scan flops
(55 endpoints), and hold at SS and TT passes. Slew exceeds 320 ps on 293 pins
at SS (route-1: 489).

The comparison with the RTL, which passed on route-1, fails on this netlist:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 987 s
        fail registers: 506 of 25014 registers' next states differ from the RTL:
          u_control.u_ckpt.slot_valid[0], u_control.u_ckpt.slot_valid[1],
          u_control.u_rewind.abort_closed[0], ... and 501 more
        note: 9 registers of the RTL have no partner: u_control.u_ckpt.rewind_channel1[4],
          ... and 4 more

Its list of points holds 438 differing, 68 unmatched and 4 undecided
registers, and the 9 RTL registers without a partner are
u_control.u_ckpt.rewind_stage1, rewind_stage2, rewind_channel1[5:0] and
u_control.miss_event. Each is a copy of a register of the rewind pipeline
(miss_valid and miss_channel) with the same input, and neither the synth-4
nor the synth-5 netlist holds them, since synthesis merges equal registers.
The differing registers lie in the command, grant and slot logic that these
copies feed, though the cones were not traced one by one. Why the comparison matched them on
route-1 and not here was not found in this pass. Gate-level simulation passes
24 of 24 on the same netlist, and the bench passes on the RTL. The next RTL
change should remove the copies, so that RTL and netlist hold the same
registers.
