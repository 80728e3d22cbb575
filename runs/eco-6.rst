Eco-5 and eco-6: hold repair as sign-off reads it, one make signoff
====================================================================

Route-7's sign-off (runs/route-7.rst) failed hold by 1.4 ps at FF on the
input tc_drain_req into u_gate.u_drain.request, and by 0.1 ps on
u_undo_low's wd_in[38], while the flow's final timing read -0.1 ps. Eco-5
and eco-6 run the ECO again on route-7's routed database (the same build
folder, every stage up to detailed routing up to date by its content hash)
and then ``make signoff`` as one call. Nothing before the ECO changed.

Why the flow read input hold better than sign-off
-------------------------------------------------

A probe session on route-7's 5_3_eco with the flow's extraction read the
tc_drain_req path at +6.3 ps, where sign-off read -1.4 ps. The data delays
agree to a few tenths of a picosecond; the launch does not. The SDC places
each clock's port budgets against a reference register (at_mean_arrival:
the register nearest the mean clock arrival at every corner loaded). The
flow's sessions hold both corners, so it chooses a register near the mean
at both; sign-off times each corner in a session of its own and chooses
the one nearest that corner's mean. In the flow the reference of core_clk
(u_gate.g_entry[10].pasid[10]) is clocked 9.4 ps after the FF mean, and an
input's launch moves with it:

.. code-block:: text

   tc_drain_req to u_gate.u_drain.request, FF   launch clock    slack
   flow (both corners, flow's extraction)         214.86 ps      +6.29 ps
   sign-off (FF alone, its own extraction)        207.1 ps       -1.4 ps

Commit 1806b9e holds paths from input ports to the hold margin plus the
measured offset of each clock's reference at the fast corner (the stage
prints it: core_clk +9.4, fab_clk +5.0, reg_clk +0.5 ps), and checks a
hold swap's setup at every signal pin of the cell, a register's data and
scan pins among them. Eco-5 ran it: wire35484 on the tc_drain_req path
went to RVT (the probe had read +3.4 ps from that swap), 414 swaps in all,
and the flow's FF hold stayed at -0.1 ps, on u_undo_low's wd_in[38].

Why the register before wd_in[38] was never tried
-------------------------------------------------

Every other cell on that path was RVT already, and a probe that swapped
its launching register (u_control.u_ckpt.u_wdata[38], SDFHx1 LVT) to RVT
read +7.7 ps of hold, 747 ps of setup through it and no new slew pin. The
ECO had not tried it: the stage looked the timer's instances up in the
database by name, and the database keeps a bus index escaped
(``u_wdata\[38\]``), so every instance with an index in its name fell out
of the hold paths, and every such net out of the slew repair. Commit
892ecbe maps them by sta_to_db_inst and sta_to_db_net. A second ECO run
at commit 02940cf (a swap that fails its check is judged again on
parasitics read afresh, and an undone swap is logged) was stopped when the
cause was found, before its hold repair had ended.

Eco-6
-----

``make eco`` at commit 892ecbe (eco_repair 1,533 s, eco 75 s):

.. code-block:: text

   port references at FF   core_clk +9.4 ps, fab_clk +5.0 ps, reg_clk +0.5 ps from the mean
   setup swaps             384 (as in eco-4), core_clk SS +9.99 ps on the resizer's count
   slew swaps              12 drivers to a faster flavour
   hold swaps              34 cells to a slower flavour, 13 of them registers; no swap undone
   eco: 427 cells changed flavour (12 for slew, 34 for hold), no cell moved; 8.6% of logic cells in the fastest flavour
   eco: 427 swaps put onto the routed database, 0 signal nets without wires as before

   corner   clock         setup WNS      setup TNS    failing     hold WNS
   slow     core_clk           10.0            0.0          0         21.6
   slow     fab_clk           171.4            0.0          0         35.3
   slow     reg_clk          5753.2            0.0          0         36.9
   fast     core_clk          212.2            0.0          0          5.1
   fast     fab_clk           354.0            0.0          0         11.5
   fast     reg_clk          5863.7            0.0          0         13.7

The content hash of eco_repair is now written, so ``make signoff`` at
this commit runs no stage before the final one.

``make signoff``
----------------

``make signoff`` at commit 892ecbe ran in the same folder, alone on the
machine except for its last 20 minutes, when a clean CI check ran beside it
at nice 19. It found every
stage up to 5_3_eco up to date, ran the final stage (283 s) and the GDS
(23 s), and then sign-off beside the views and the project's checks; it
took 6,751 s and failed on stage-gates, correlation and signoff. The final
stage's timing on the flow's extraction:

.. code-block:: text

   corner   clock         setup WNS      setup TNS    failing     hold WNS
   slow     core_clk           10.0            0.0          0         21.6
   slow     fab_clk           171.4            0.0          0         35.3
   slow     reg_clk          5753.2            0.0          0         36.9
   fast     core_clk          212.2            0.0          0          5.1
   fast     fab_clk           354.0            0.0          0         11.5
   fast     reg_clk          5863.7            0.0          0         13.7

Sign-off's verdicts:

.. code-block:: text

   PASS  lock, design, size, structure, bench, coverage, equiv, grid, placement,
         lvs (7 of 7), gatesim (24 of 24), crossings, power, drc (3 of 3), mutants,
         macros, parasitics, rtl, corners, ir (2 of 2, 5547 s), exceptions,
         constrained (19 of 19), sdc (22 of 22), routing (6 of 6), goals
   FAIL  slack        36 of 37 items passed
           fail pending/hold/*/FF: nothing fails under the pending row rru:slack:hold/*/FF: remove the row
   OPEN  electrical   7 of 13 items passed (slew: 31 pins at SS, 35 at TT, 88 at FF, both modes)
   OPEN  clocks       20 of 22 items passed
           fail slew/func/TT: 73.487 ps (at most 60), u_gate.u_drain.tc_drain_ack$_SDFF_PN0_/CLK; 4 of 25271 pins over
           fail slew/shift/TT: the same
   N/A   frozen, rebuilt, antenna, levels, faults, record (16 figures written to runs/signoff.csv)
   SIGNOFF FAIL rru (not signed off): 25 passed; failed: slack; open: clocks, electrical

Hold passes at every corner in both modes; the worst is +2.0 ps at FF on
tc_drain_req into u_gate.u_drain.request (sign-off's hold_slack_ns
0.001972), so the hold row of signoff/pending is removed. Setup is
+10.0 ps at SS (clear_token[0] to rsp_entry[9]). IR drop is 0.99% on VDD
and 1.43% on VSS, as in route-7. With patience = 2 the timing audit at
SS, which ran out of its 60 minutes on route-7, finished, and sdc,
constrained and exceptions pass.

The project's own checks: the views with their read-back, the scan shift,
the four-state run, the floorplan check, the final checks (SLVT 8.6% of
logic cells) and the bad-input cases pass; the stage gates fail as in
route-7 (tree +43.5 against 60 ps, global route -37.2 against 50 ps), and
the correlation fails with the largest difference +53.3 ps, 8 endpoints
beyond 50 ps (route-7: 5), deviation 16.6 ps and M7 +10.2%.

``make picture PICTURE_STAGE=6_final`` on this database, scaled as
route-7's, differs from runs/images/route-7.png in no pixel (ImageMagick
``compare -metric AE``: 0), since no cell or wire moved, so the README
shows that picture.

What the flavour ECO cannot mend
--------------------------------

The 31 slew pins at SS lie on four nets. 28 are loads of net25796, which
place25796 (BUFx10, SLVT) drives into 103 inputs: 48 NAND2x1, 46 OA211x2,
3 AO21x1, 3 NOR2x1 and 3 OR2x2, every one RVT already, the flavour with
the least input capacitance. The other three are wire35095 (BUFx4f, SLVT)
into wire41492/A (383.5 ps), place24821 (BUFx2, SLVT) into u_committed's
wd_in[45] (348.0 ps at its output) and _150462_ (AO21x1, SLVT) into
_150463_/B (320.3 ps). A larger driver was read from the cells' LEF: a
BUFx12 in place25796's place would keep both of its vias on pin shapes of
the same names, but it is 0.108 um wider and place20044 abuts it on that
side, so it would need a cell moved and a detailed route, which this block
could not take (runs/eco-probe.rst). The mend is in a new layout run:
buffering of that net before detailed routing.

Clock slew at TT fails on 4 register clock pins. An own timing run of
eco-4's layout with sign-off's typical views and parasitics (the tree is
the same) put the worst, tc_drain_ack's register (73.5 ps), on the trunk
net clknet_5_31_0_core_clk_regs (BUFx16f LVT, 7 other loads) and the
others on two gated leaves: out_next[59] and out_next[16] on an ICGx2 of
2 registers (64.5 and 60.2 ps), g_staging[5].field_value[1] on an ICGx3
of 8 (60.9 ps). The ECO leaves the tree's cells alone; a faster trunk
buffer would move the latency of every register below it and was not
tried.
