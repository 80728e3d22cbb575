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
