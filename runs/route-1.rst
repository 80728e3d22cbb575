grt-5 to route-1: the first routed pass
=======================================

Global route (grt-5)
--------------------

Run grt-5 started from the clock-tree database of cts-4 (commit 88a2a74, flow
of 06111d2). Hold repair of cts-4 and grt-4 had stopped on the SE pins of scan
flops. Their check starts at the scan_en port, with an input delay of 0
against about 300 ps of clock insertion, so it asked for the whole insertion
delay on the scan enable tree. Neither sign-off mode times that path, because
func holds scan_en at 0 and shift holds it at 1. From global route on, the
flow no longer checks hold from scan_en:

.. code-block:: text

   grt-4  [INFO RSZ-0046] Found 727 endpoints with hold violations.
              final |  1 |  532 |  0 | +0.2% | -36.318 | -605.250 | u_control.u_ckpt.discard_queue[251]$_DFFE_PP_/SE
          [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   grt-5  [INFO RSZ-0046] Found 671 endpoints with hold violations.
              final |  0 |  531 |  0 | +0.2% |  10.003 |   0.000 | u_gate.g_entry[6].data[429]$_DFF_P_/SI

Global route used eight threads and took 35 minutes, pin access and both
routes included (grt-3, on four threads, took 52). Neither route overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              705762        362993           51.43%             0 /  0 /  0
   M3             1241063        591457           47.66%             0 /  0 /  0
   M4             1016778        463574           45.59%             0 /  0 /  0
   M5             1235281        394403           31.93%             0 /  0 /  0
   M6              934309        295279           31.60%             0 /  0 /  0
   M7              934870         96058           10.28%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - grt-5
     - Setup SS (ps)
     - TNS (ps)
     - Failing
     - Hold SS (ps)
     - Hold FF (ps)
   * - before repair
     - -204.6
     - -218,715
     - 3,753
     - -46.5
     - -71.9
   * - during repair, incremental routes
     - -71.5
     - n/a
     - 5,210
     - n/a
     - n/a
   * - after repair and a second route
     - -200.6
     - -256,414
     - 3,662
     - -2.0
     - -13.7

As in grt-3, the gain of setup repair on its own estimates (120 moves, 721 of
them threshold swaps) did not survive the second route. fab_clk read -13.7 ps
over 5 endpoints.

The failing endpoints group by start and end register as follows (slow
corner, global-route parasitics, the worst 5,000 endpoints):

.. code-block:: text

   count   worst  start -> end
     768  -200.6  u_gate.res_entry_channel[*] -> u_control.u_rewind.remaining_q[*]
     768  -159.3  u_gate.res_entry_channel[*] -> u_control.u_rewind.armed_q[*]
     484   -57.9  u_control.u_ckpt.seq_state[*] -> u_control.u_ckpt.discard_queue[*]
     226   -53.0  u_gate.res_entry_channel[*] -> u_control.u_tokens.live[*]
     192  -130.0  u_gate.res_entry_channel[*] -> u_control.u_rewind.channel_epochs[*]
     183   -76.7  u_gate.res_entry_channel[*] -> u_control.u_ckpt.c_wdata[*]
     162  -119.2  u_gate.res_entry_channel[*] -> u_control.u_ckpt.w_wdata[*]

The channel of the response at the head of the gate's queue
(res_entry_channel) is decoded in the control unit into every channel's
rewind and checkpoint state. Its worst path has 24 cells and 1,290 ps from the
launch clock pin against a period of 1,176.5 ps. The launch register sits
behind the gate's response clock gate, so its clock arrives at 499 ps, and the
capture register at 641 ps. Two nets on the path carry 46.7 fF and 28.0 fF
across the block, and the AO22x1 behind the first of them takes 156 ps.
This path is the main miss of the pass.

.. image:: images/grt-5.png

.. image:: images/grt-5_congestion.png

The congestion map is hottest in the west half of the middle band, as in
grt-3.

Detailed route (route-1)
------------------------

The first detailed route of grt-5, on eight threads, needed 94 minutes for
its first iteration, which left 110,761 violations. Its second iteration had
done a tenth of its work after 20 more minutes, so the run was stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 110761.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1413      0   1923      0    157      0     53      0
   EOL                  0   2748      0    696      0    794      0    172      0     61      0     11
   Metal Spacing      125   2365      0   3164      0   6276      0   4133      0  12821      0     44
   NS Metal             0      7      0      1      0     18      0      1      0      6      0      8
   Recheck             34   9307      0   6567      0   2403      0    666      0    207      0     15
   Rect Only            0   3983      0   1522      0   4302      0   6802      0    381      0      8
   Short                0   5748    320   2071     66   2284    202   1898     33   1054      2      4
   eolKeepOut           0  14194      0   2929      0   4876      0   1504      0    322      0     60
   [INFO DRT-0267] cpu time = 12:10:16, elapsed time = 01:33:45, memory = 41297.32 (MB), peak = 42652.86 (MB)

M6 carries 12,821 spacing violations on 172,300 um of wire, while M3 has
3,164 on 364,482 um. The grid joins every rail to every M9 strap of its net
by a stack of single vias, with a landing on each layer from M3 to M8. With
straps every 4.8 um for each net and rails every 0.54 um, those stacks stand
in columns 2.4 um apart with one landing on every rail, about 34,000 stacks in
all. The horizontal layers M4 and M6 meet one landing on each rail's track
every 2.4 um.

The pass was then run again on twelve threads with the last iteration set to
1. Its first iteration took 45 minutes and gave the same 110,761 violations,
and it then began the second, since the last iteration is counted from 0. It
was stopped and run a third time with the last iteration set to 0
(designs/rru/detail_route.tcl), so that the final stage, the GDS and
sign-off could measure a routed block in this session.

The third run took 48 minutes (45 GB peak) and ended after the first
iteration with the router's count of 110,761 violations, as before. Its
report lists at most 10,000 of each type, 58,692 in all, and the stage's own
count of 58,692 comes from that report, so it understates.

The violations in the report were sorted by their x position modulo 2.4 um,
the pitch of the stack columns. On M6, 91.9% of them fall in one 0.1 um band
(x modulo 2.4 between 0.2 and 0.3 um), against 4.2% for an even spread. M3
has 12.7% and M4 9.4% in the same band, while M2, which holds 21,616 of the
listed violations, is spread almost evenly (its largest band holds 5.9%):

.. code-block:: text

   layer  listed  largest band  band (x mod 2.4, um)
   M2      21616      5.9%        2.0 - 2.1
   M3       8376     12.7%        0.2 - 0.3
   M4       9543      9.4%        0.2 - 0.3
   M5       7733      7.1%        0.4 - 0.5
   M6       7112     91.9%        0.2 - 0.3

So the stacked vias of the grid cause almost all of the M6 violations and a
part of those on M3 and M4, and M2 is crowded by pin access throughout. The
next pass needs fewer stacks (fewer M9 straps, or stacks on every second
rail) within the 3% drop target, and less demand on M2.

Final stage and GDS
-------------------

The final stage first stopped with DPL-0050, since the filler placement keeps
each gap's implant and only LVT fillers were named. With the fillers of every
flavour in use it placed 628,913 fillers and took 5 minutes, and the GDS
(248 MB) was streamed in 24 seconds. Timing of the extracted block, with the
SPEF read for each corner, is 86 ps worse than at global route:

.. code-block:: text

   corner   clock         setup WNS      setup TNS    failing     hold WNS
   slow     core_clk         -286.1      -479200.1       4156        -22.4
   slow     fab_clk           -15.8          -25.8          4         32.0
   slow     reg_clk          5410.5            0.0          0         19.8
   fast     core_clk          116.1            0.0          0        -18.0
   fast     fab_clk           174.3            0.0          0          9.8
   fast     reg_clk          5643.2            0.0          0          8.1

The worst path is the one of grt-5, from u_gate.res_entry_channel[0] to
u_control.u_rewind.remaining_q[365]. Setup skew on core_clk reads 273.9 ps,
between a source latency of 529.7 ps and a target latency of 278.1 ps at a
clock gate.

Sign-off (route-1)
------------------

The first ``make signoff`` on the routed database of commit 910f650 was
stopped after 47 minutes, while the timing audits of func and shift at SS
(single-threaded, 2,994 ports each) had passed a third of their ports. Its
checks that failed only on their own pending rows were cleared from
signoff/pending.

The whole run was then repeated on the same database with
``signoff run signoff/rru.toml -j 8`` and ended after 5,099 s (85 minutes),
with the verdict SIGNOFF FAIL:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  bench        17 of 17 items passed, 64 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  placement    4 of 4 items passed, 216 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  grid         7 of 7 items passed, 271 s
   OPEN  lvs          6 of 7 items passed, 537 s
   PASS  gatesim      24 of 24 items passed, 588 s
   OPEN  drc          3 of 33 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1132 s
   PASS  power        5 of 5 items passed, 1176 s
   PASS  parasitics   3 of 3 items passed, 1264 s
   OPEN  electrical   1 of 13 items passed, 1265 s
   OPEN  slack        29 of 36 items passed, 1269 s
   PASS  corners      11 of 11 items passed, 1269 s
   PASS  macros       19 of 19 items passed, 1269 s
   PASS  rtl          7 of 7 items passed, 1359 s
   FAIL  exceptions   3 of 4 items passed, 3398 s
   FAIL  constrained  19 of 20 items passed, 3398 s
   OPEN  clocks       18 of 22 items passed, 3399 s
   FAIL  sdc          22 of 23 items passed, 3401 s
   FAIL  ir           2 of 3 items passed, 3827 s
   OPEN  routing      4 of 55 items passed, 5085 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   figures: bench_write_gbytes_per_s=54.4 bench_miss_to_rewind_cycles=5 synth_cells=95477
     die_area_um2=45643 core_area_um2=44706 cell_area_um2=18240 wire_length_um=1.2874e+06
     power_mw=78.576 period_ns=1.1765 setup_slack_ns=-0.28612 hold_slack_ns=-0.023322
     timed_endpoints=1.0558e+05 exceptions=14 excepted_endpoints=220 max_delays_ns=1.1765
   SIGNOFF FAIL rru (not signed off): 18 passed; failed: ir, sdc, constrained, exceptions;
     open: routing, drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
     antenna, rebuilt, levels, faults

Exceptions, constrained, sdc and ir failed only on their own pending rows
("nothing fails under the pending row"), so those checks pass and their rows
were removed. The drop is 0.80% on VDD and 0.89% on VSS (5.62 and 6.26 mV) at
78.6 mW, against the 3% limit, fed over the 162 M9 pin shapes of each net.

The open checks and their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Measured
     - Cause
   * - routing
     - 87,052 violations in 51 failing rule groups (M2 27,434, M4 17,936,
       M6 14,599, M5 13,773, M3 9,220), 17,670 of them against VDD or VSS
     - one iteration of detailed routing
   * - drc
     - 30 of 33 rules, in the 98 windows that the deck read
     - as routing
   * - lvs
     - 2,514 shorts, among them VDD to VSS
     - as routing
   * - slack
     - setup -286.1 ps at SS (3,967 of 51,240 endpoints), hold -18.9 ps at FF
       and -23.3 ps at SS from scan_in[7]
     - the res_entry_channel decision paths; the scan input's hold
   * - electrical
     - slew over 320 ps on 489 pins at SS, worst 587 ps; one hold buffer at
       24.3 fF
     - loads repaired on underestimated wire capacitance
   * - clocks
     - port skew 77.1 ps at SS against 58.8 ps (208 of 1,845 port
       registers); clock slew up to 266.8 ps at TT against 60 ps on 128 of
       24,966 register clock pins
     - leaf nets of gated branches up to 111 um long
   * - record
     - runs/signoff.csv has no row
     - figures are recorded (``--record``) once a run is worth keeping

The clock slew comes from leaf nets whose sinks lie far from their buffer.
After the tree, 189 of 3,306 clock nets reached a sink more than 30 um from
their driver, up to 111 um. The worst pin hangs on
clknet_2_3_0_u_control.u_ckpt.g_staging[2].field_clk, a BUFx16f at
(58, 165) driving ten registers between (98, 141) and (115, 155) over 37.4 fF
of wire.

The project's own checks ran on the same database beside the sign-off run,
through the same make targets that ``make signoff`` calls after it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlist
     - pass, 16 of 16 chains (462 s)
   * - four-state reset run
     - pass (18 s)
   * - final checks
     - pass: SLVT 9.1% of logic cells, rows 50.9% used, placement legal
   * - floorplan check
     - pass
   * - stage gates
     - 7 failed (placement, tree, global route and sign-off setup of
       core_clk and fab_clk, see signoff/pending)
   * - correlation
     - 4 failed: global route reads 73.6 ps (mean) above extraction, all 500
       worst endpoints beyond 50 ps, largest 101.8 ps; capacitance M3
       -11.8% and M7 -25.2% (the other layers within 10%)

The layer RC fitted on this block (flow/tech/layer_rc_fit.csv) is used from
the next pass on:

.. code-block:: text

   layer  platform C (fF/um)  fitted C  platform R (ohm/um)  fitted R
   M2          0.1845          0.1829          46.23           29.76
   M3          0.1540          0.1745          36.33           31.31
   M4          0.1894          0.2030          20.31           18.02
   M5          0.1716          0.1896          19.30           18.99
   M6          0.1761          0.1884          11.86           11.87
   M7          0.1470          0.1967          12.53           12.50

.. image:: images/route-1.png

Next pass, in order of gain: fewer stacked vias in the grid, the
res_entry_channel decode (a register stage in the control unit or a region
that keeps the gate's response registers next to it), and an ECO repair on
the routed database once detailed routing converges.
