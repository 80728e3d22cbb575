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
