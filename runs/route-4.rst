synth-7 to route-4: the release run, and where the slack goes
===============================================================

Run synth-7 took commit 6f1c53a from a clean build folder with ``make
signoff``. Up to global route its inputs are those of route-3 (commit
3180e4f) with documents and comments changed, and every stage repeated
route-3's figures exactly: placement +66.8 ps, the tree +0.3 ps, global
route -122.4 ps, and 40,763 violations after the first routing iteration.
Detailed routing now ends at iteration 25, because route-3's count stood at
3 from iteration 21 to 53, and writes its violations every fifth iteration.
The sign-off command runs beside the project's own checks.

Stage times
-----------

.. code-block:: text

   1_synth: 279.47 s elapsed, peak memory 833824 kB
   2_1_floorplan: 20.72 s elapsed, peak memory 1195996 kB
   2_2_scan: 24.33 s elapsed, peak memory 1259632 kB
   2_3_tap: 10.92 s elapsed, peak memory 847400 kB
   2_4_pdn: 79.17 s elapsed, peak memory 2073708 kB
   3_1_place_gp: 367.01 s elapsed, peak memory 2310784 kB
   3_2_place: 245.85 s elapsed, peak memory 1996532 kB
   4_1_stitch: 45.25 s elapsed, peak memory 2026604 kB
   4_2_cts: 1531.10 s elapsed, peak memory 3177812 kB
   5_1_grt: 1896.43 s elapsed, peak memory 5169488 kB

The tree and global-route stages ran beside the analysis sessions below and
took 307 s and 580 s longer than in route-3.

Loss between stages
-------------------

Each stage's repair wins back part of what the stage before it did not
foresee. Slow corner, core_clk:

.. list-table::
   :header-rows: 1

   * - Stage
     - Before repair (ps)
     - After repair (ps)
     - Failing after
   * - placement
     - -
     - +66.8
     - 0
   * - clock tree
     - -253.9
     - +0.3
     - 0
   * - global route
     - -245.3
     - -122.4
     - 1,655

The tree costs 320.7 ps before its repair and global route 245.6 ps. Repair
at the tree swapped 723 cells to a faster threshold and resized 82 in 600
moves, and added 4,708 hold buffers; repair at global route stopped at its
move budget.

``make estimate-compare`` (flow/scripts/estimate_compare.tcl) times one
netlist twice in one session, with the placement estimate and with global
route, and splits each endpoint's change into data path, launch clock and
capture clock. On the 200 worst endpoints:

.. code-block:: text

   4_cts, 200 worst endpoints at global route: mean change of slack -261.3 ps;
     data path +262.0 ps, launch clock +3.3 ps, capture clock +5.0 ps
   5_1_grt, 200 worst endpoints at global route: mean change of slack -101.1 ps;
     data path +99.0 ps, launch clock +6.9 ps, capture clock +3.7 ps

The clock moves by a few picoseconds, so the loss at global route is in the
data paths' wires. On the worst path of 5_1_grt (u_gate.res_entry_channel[0]
to u_control.u_rewind.remaining_q[767], -122.4 ps) two nets give 221 ps of
wire delay, each a placement buffer that drives across about 90 um:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       27   59.8  124.3   41.2  672.6 ^ place22833/Y (BUFx6f_ASAP7_75t_L)
                  322.2  102.8  775.3 ^ clone34141/A (BUFx4_ASAP7_75t_R)
       15   53.1   19.1   31.8 1304.8 v place20595/Y (BUFx24_ASAP7_75t_SL)
                  356.0  118.1 1422.9 v place20592/A (BUFx6f_ASAP7_75t_SL)

   guides net22833 M3 84.9, M4 75.8, M5 54.7, M2 57.6, M1 16.0
   hpwl net22833 91.9 um, 28 pins
   guides net20595 M5 95.2, M4 88.9, M2 37.6, M3 70.7, M1 9.1, M6 12.0
   hpwl net20595 89.1 um, 16 pins

The placement estimate gives net20595 35.8 fF and 25.5 ps to the same sink.
Global route's guides on these nets add up to three times their pin spread,
and a third to a half of it lies on M2 and M3 (30 ohm/um against 12 to 19 on M4 to
M6). The estimate's single signal wire (22.5 ohm/um, the length-weighted
mean of every layer) and its Steiner length miss both.

Clock arrival
-------------

``make clock-latency`` (flow/scripts/clock_latency.tcl) on 4_cts, placement
estimate, slow corner:

.. code-block:: text

   by clock, kind and clock gates passed
     group                                           pins      min     mean      max
     core_clk gate 0                                 1385    339.9    367.2    427.4
     core_clk macro 0                                  10    411.8    421.0    431.5
     core_clk register 0                             5838    378.2    400.0    433.8
     core_clk register 1                            17903    359.0    411.8    463.2
     fab_clk register 1                              1150    277.3    297.8    305.9

Register clock pins of core_clk spread over 104 ps, and every unit holds
both ends of the spread (u_gate 359.0 to 461.2 ps, u_control.u_ckpt 369.0
to 460.5 ps). On the worst path of 5_1_grt the launch register is clocked
at 418.7 ps and the capture register at 340.9 ps, 77.8 ps against the path
before reconvergence credit (13.7 ps).

What this decides
-----------------

The block cannot meet setup by repair alone: the flow loses about 570 ps
before repair between placement and global route, and the routed block
loses more (route-2: 63.8 ps from global route to extraction). The causes,
in order of size, are the long buffered nets that global route takes over
M2 and M3 with detours, the tree's 104 ps spread at the register clock
pins, and the logic depth of the commit loop (21 to 25 levels). The next
pass buffers long nets by length at placement and gives the timing-critical
nets the upper layers at global route, builds the tree to a skew target,
and takes levels out of the commit loop.

Detailed route
--------------

Detailed routing took 6,698 s (1 h 52 min, against about 3 h 20 min for
route-3 to iteration 64) and peaked at 43.2 GB on ten threads, with the
analysis sessions and a proof beside it pushing up to 12.6 GB into swap
during iterations 1 and 2. Iterations 0 to 3 repeated route-3's counts:

.. code-block:: text

   iteration  violations    elapsed
   0               40763   00:25:35
   1                5153   00:36:09
   2                3323   00:24:10
   3                 131   00:11:18
   4                   6   00:01:07
   5 to 16         5 to 6   about a minute each
   17 to 24            3   seconds each
   25                 10   seconds

The last iteration left 10 violations against 3 before it, so ending at a
fixed iteration can end on a worse count. The iteration table that the
stage writes (reports/5_route_iterations.txt) lists only iterations 0 to 4,
17 and 25, because the router prints no start line for the others.

Every violation lies at the west pin edge of u_control.u_ckpt.u_committed
(fakeram7_64x256, placed at x = 59.346 um), on the read data of u_working
that lands on it:

.. code-block:: text

   Metal Spacing  c_rdata[201] with VSS              M6 (60.2530, 149.3310) - (60.3070, 149.3760)
   Short          u_working.rdata[136] with [141]    M5 and M6 at y 166.40
   Short          c_rdata[142] with net23767         M6 (59.8930, 164.2880) - (60.4590, 164.3200)
   Short          u_working.rdata[139] with [194]    M6 (60.1330, 165.9520) - (60.6510, 165.9840)
   Lef58EolKeepOut (3) and Cut Short (V5)            at (59.32, 166.40)

The macro grid joins the macro's M4 supply stripes to every M9 strap that
crosses it with a single-cut stack (``add_pdn_connect -layers {M4 M9}``).
A VSS strap runs at x = 60.28 um, 0.93 um inside the pin edge, and its
stacks put a 54 nm pad on M5, M6, M7 and M8 every 0.768 um down the edge
(35 on M6 between y = 145.4 and 171.6 um). The macro's pin wires must enter
between them. Straps alternate VDD and VSS every 3.6 um, and most of the
other nine macros also have a strap within 1.4 um of their pin edge
(log0_low 0.22 um, log0_high 0.57 um, record_low 0.78 um), without a
violation. What differs at u_committed is the demand: the read data of
u_working (R180, pins east at x = 49.342 um) crosses the 10 um channel and
meets u_committed's own pins on the same edge, which is where the
checkpoint pair's congestion lies in every map since grt-3 (design review
row 22). The fix for the next pass is to keep the macro grid's stacks off a
band along each pin edge, or to place the pair so that no strap lies within
about 1.8 um (a half pitch) inside a pin edge.

Final stage and GDS
-------------------

The first ``make signoff`` stopped at the GDS: its list of cell layouts was
read from the set-up when make started, before the set-up existed in a
clean build, so every standard cell was streamed empty and KLayout ended
with error 207. Commit e05b82d reads the list when the GDS is streamed. A
second ``make signoff`` at e05b82d found every stage up to the final one
unchanged by its content hash and went on from the GDS.

The final stage took 239 s. Extracted timing, SPEF read for each corner:

.. code-block:: text

   corner   clock         setup WNS      setup TNS    failing     hold WNS
   slow     core_clk         -140.2       -68247.5       1969         15.6
   slow     fab_clk           153.9            0.0          0         25.0
   slow     reg_clk          5721.2            0.0          0         27.2
   fast     core_clk          255.9            0.0          0         -6.1
   fast     fab_clk           324.0            0.0          0         10.4
   fast     reg_clk          5850.8            0.0          0          9.9

Setup on core_clk is 17.8 ps worse than at global route (-122.4 ps), and
setup skew is 183.1 ps (a register at 469.8 ps against one at 291.2 ps).

.. image:: images/route-4.png

ECO on the routed database (eco-1)
----------------------------------

``make eco`` ran once on route-4's 5_route.odb (a copy of the build
folder, commit 6af44ed with the ECO's move budget at 100, four threads),
beside the sign-off run. It extracted the routed wires, read the SPEF for
both corners and repaired inside an incremental global route:

.. code-block:: text

   before repair   slow core_clk  setup -140.2 ps, 1,969 failing; fast hold -6.1 ps
   repair_design   23 buffers on 45 slew violations, 2 resized
   repair_timing   450 resized (421 to a faster threshold, 29 up), 4 cloned,
                   11 pin swaps; -78.8 ps on the estimate, 1,183 failing
   hold repair     14 hold buffers, hold +5.1 ps on the estimate
   eco: 481 instances new, resized or moved; 1325 nets touched, 1284 of them lost their wires

Its detailed route then ran out of memory in its first iteration
(31.5 GB resident beside the sign-off run and a proof, killed by the kernel
after 1,876 s), so the ECO has no routed or extracted result. The stage is
not yet the flow's default (FINAL_SOURCE stays 5_route), because it has
never reached its end. Repair on the extracted wires gained 61.4 ps on its own estimate in
100 moves, mostly by threshold swaps (SLVT stays at 8.4% of logic cells on
the routed block), so the next pass runs it alone after detailed routing.

Sign-off and own checks
-----------------------

``signoff run signoff/rru.toml -j 8 --record`` ran beside the views and the
project's own checks and ended with SIGNOFF FAIL:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  bench        17 of 17 items passed, 51 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed, 136 s
   PASS  placement    4 of 4 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 192 s
   OPEN  lvs          6 of 7 items passed, 391 s
   PASS  crossings    6 of 6 items passed, 499 s
   PASS  grid         7 of 7 items passed, 797 s
   PASS  gatesim      24 of 24 items passed, 823 s
   OPEN  rtl          5 of 6 items passed, 885 s
   PASS  power        5 of 5 items passed, 939 s
   FAIL  drc          3 of 4 items passed, 1084 s
   OPEN  electrical   7 of 13 items passed, 1126 s
   PASS  parasitics   3 of 3 items passed, 1128 s
   OPEN  slack        33 of 36 items passed, 1131 s
   PASS  corners      11 of 11 items passed, 1131 s
   PASS  mutants      2 of 2 items passed, 1184 s
   PASS  exceptions   3 of 3 items passed, 2923 s
   OPEN  clocks       17 of 22 items passed, 2923 s
   PASS  constrained  19 of 19 items passed, 2924 s
   PASS  sdc          22 of 22 items passed, 2930 s
   PASS  macros       19 of 19 items passed, 2959 s
   PASS  ir           2 of 2 items passed, 3368 s
   OPEN  routing      4 of 10 items passed, 4199 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rru (not signed off): 21 passed; failed: drc, record; open: rtl, routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

drc and record fail only on their pending rows, which no longer match a
failure (``nothing fails under the pending row``): DRC finds no marker
outside the 16 rules that stock blocks break too (45,362 markers there, in
98 of the die's 486 windows), and runs/signoff.csv was written. Both rows
are removed from signoff/pending. The open items and their figures:

.. code-block:: text

   routing     10 router violations at u_committed's west pin edge (see Detailed route)
   lvs         3 shorts: u_working.rdata[136] to [141], rdata[139] to [194], c_rdata[142] to net23767
   slack       setup/func/SS -0.14015 ns, 1969 of 52399 endpoints miss, by 68.25 ns in all
               hold/func/FF and hold/shift/FF -0.007471 ns, tc_drain_req to u_gate.u_drain.tc_drain_ack, 7 endpoints
   clocks      slew/func/TT 121.24 ps (at most 60) at u_control.u_rewind.r0_valid, 61 of 24966 pins over
               port_skew/func/SS/core_clk 0.090719 ns (at most 0.058825), u_control.u_rewind.rw_cmd[46], 32 of 1845 port registers
   electrical  slew/func/SS 327 pins over, worst place25842/A 0.5608 ns (at most 0.32)
   rtl         467 of 25013 registers' next states differ from the RTL, 6 undecided

Power is 79.3 mW on the workload at TT (39.5 mW of it the ten macros at
their fixed figure), and IR drop 0.92% on VDD and 1.50% on VSS. The
comparison with the RTL still fails after the rewind copies were removed,
now on registers of u_rewind and u_ckpt's rewind_field0; its cause is not
yet read.

The project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - views and their read-back
     - pass, 521 s
   * - scan shift
     - pass
   * - four-state reset run (synth-7 netlist)
     - pass
   * - floorplan check
     - pass, 51.90% at the floorplan
   * - final checks
     - pass: SLVT 8.4% of logic cells (9,181), rows 49.5% used, placement
       legal
   * - stage gates
     - 4 failed, every core_clk gate (+66.8, +0.3, -122.4 and -140.2 ps);
       fab_clk and reg_clk pass
   * - correlation
     - pass: global route +22.2 ps above extraction on average (deviation
       11.7 ps), largest +49.8 ps, none of the 500 beyond 50 ps; wire
       capacitance -3.2% (M6) to +7.6% (M2)
   * - check cases
     - every check failed on its bad input

``make signoff`` printed ``make signoff: 4240 s`` for its second call and
failed on stage-gates and signoff.
