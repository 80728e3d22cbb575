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
