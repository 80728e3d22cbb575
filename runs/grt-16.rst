grt-15 and grt-16: scan flop sizes, the wider keep-out and the channels' own arm decision
=========================================================================================

Two build folders, both started from route-6's synthesis of 234a081 (its
1_synth.v with the same content hash), ran the flow to global route:

* grt-15, commit 0c5faa3: the repair steps may size and swap the flavour of
  the scan flops (flow/tech/setup.tcl writes scan_sizes.txt, which
  apply_dont_use frees), and the stack keep-out on the checkpoint pair is
  6.5 um (designs/rru/pdn.tcl).
* grt-16, commit 0c5faa3 with the RTL of 29e5ab2: in addition, each channel
  of rru_rewind decides the arm of the head count beat from its own state
  (synth-10: 97,412 cells, 14,214.8 um2).

Both ran beside other jobs on the machine (ECO probes and proofs), so their
wall times are not the flow's; see below.

Why
---

Route-6's 612 failing endpoints at sign-off (an STA of its final database
with sign-off's SS parasitics, one worst path an endpoint) begin at:

.. code-block:: text

   300 u_control.u_ckpt.arm_channel[*]          183 to remaining_q, 90 to channel_epochs
   162 u_control.u_ckpt.commit_clear_channel[*] 161 to discard_queue
    49 u_control.u_rewind.round_robin[*]
    28 u_gate.res_entry_channel[*]
    27 u_core_reset.rst_n                        23 to armed_q, 4 to free_token
    24 u_gate.log_header[*]
    17 u_control.u_ckpt.arm_state[*]
     5 u_regs.access_addr[*]

The worst path from arm_channel (-35.3 ps) spends 292 ps in buffers on the
six bits of the beat's channel before its first gate, then passes the
48-to-1 selects of the channel state in rru_ckpt, the arm decision and its
decode into each channel. Every launching register on those paths was
SDFHx1 in the primary flavour, and the launch clock arrived 62 to 80 ps
after the capture clock (375 to 392 ps against 313 ps at SS).

Results
-------

Setup slack on core_clk at SS (ps), the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-6 (234a081)
     - grt-15
     - grt-16
   * - placement, after repair (guard band 75)
     - +66.3
     - +72.0
     - +75.0
   * - clock tree, before / after repair (guard band 60)
     - -281.7 / +30.6
     - -224.4 / +57.4
     - -202.3 / +45.4
   * - hold buffers after the tree
     - 4,296
     - 1,432
     - 4,507
   * - global route, before / after repair (guard band 50)
     - -127.9 / -20.0
     - -65.4 / +0.7
     - -72.2 / -13.3 (63 failing, TNS -375.9)
   * - overflow
     - none
     - none
     - none
   * - cells and utilization after global route
     - 118,079, 59.3%
     - 118,669, 59.4%
     - 118,975, 59.6%

The tree figures of grt-15 and grt-16 include the tree-buffer move of
93e8789, which route-6 did not have. The power grid of both removes 630
stacks (5,040 vias and pads) and passes its check:

.. code-block:: text

   VDD: 342 stacks near macro pin edges removed
   VSS: 288 stacks near macro pin edges removed
   5040 vias and pads removed from supply stacks near macro pin edges
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

grt-15 after global route, and its congestion map (the most used edges lie
west of the middle, under and south of the checkpoint pair, as in grt-14;
no edge overflows):

.. image:: images/grt-15.png

.. image:: images/grt-15_congestion.png

Before repair at global route, grt-16 fails on 47 endpoints with a TNS of
-1,091.5 ps, against 872 endpoints and -16,619.2 ps in grt-15: the paths
from the beat's channel into the channel table are gone. Its worst paths now
start at the COMMIT slot's channel in rru_ckpt and end in the discard
queue, and repair at global route left them at -13.3 ps, below grt-15's
+0.7 ps (reports/5_1_grt_timing.rpt of grt-16):

.. code-block:: text

   slack  levels startpoint                                   endpoint
   -13.3  29     u_control.u_ckpt.slot_channel[1]$_DFFE_PP_/QN u_control.u_ckpt.discard_queue[207]$_DFFE_PP_/D
   -12.8  28     u_control.u_ckpt.slot_channel[1]$_DFFE_PP_/QN u_control.u_ckpt.discard_queue[93]$_DFFE_PP_/D
   -12.5  28     u_control.u_ckpt.slot_channel[1]$_DFFE_PP_/QN u_control.u_ckpt.discard_queue[88]$_DFFE_PP_/D

The launching register there is still SDFHx1 of the primary flavour. The
same structure, a channel number decoded against every channel's queue
entries, held route-6's second group (commit_clear_channel, 162 endpoints
into discard_queue), and it is the next cause to take out. The tree of
grt-16 also needed 4,507 hold buffers against grt-15's 1,432, most of them
on scan paths (its hold repair stalled at -21.0 ps on
u_gate.g0_data[380]/SI for over 3,000 moves before it ended at +0.3 ps at
FF).

grt-15's worst paths at global route after repair
(reports/5_1_grt_timing.rpt):

.. code-block:: text

   slack  levels startpoint                                    endpoint
   0.7    24     u_core_reset.rst_n$_DFF_P_/QN                 u_control.u_tokens.free_token[1]$_DFF_P_/D
   3.3    26     u_core_reset.rst_n$_DFF_P_/QN                 u_control.u_tokens.free_token[3]$_DFF_P_/D
   17.0   17     u_control.u_tokens.retire_channel[0]$_DFFE_PP_/QN u_control.u_rewind.command_token[158]$_DFFE_PP_/D
   18.1   17     u_gate.head[0]$_SDFFE_PN1P_/QN                u_gate.u_output.u_skid_gate.icg_split5/ENA
   20.3   26     u_gate.res_entry_channel[1]$_DFF_P_/QN        u_control.u_rewind.remaining_q[666]$_SDFFE_PN0P_/D
   22.4   28     u_control.u_ckpt.push_channel[5]$_DFFE_PP_/QN u_control.u_ckpt.discard_queue[58]$_DFFE_PP_/D

The reset register now ends the worst paths, through the token search;
commit 9eac367 moves the reset to the search's last select (proved
equivalent, not yet taken through layout).

Wall time
---------

Global placement took 1,901 s (grt-15) and 1,863 s (grt-16) against 481 s
in route-6. Both ran beside other jobs, which accounts for part of it; the
only change that reaches the stage is the scan flop sizes in its
timing-driven passes, so commit 2ba9197 keeps them at their size in global
placement. The CI check of commit 9eac367, whose global placement keeps
them, ran that stage in 374 s alone on the machine's other jobs' spare
cores; no flow run has yet measured it. The tree took 2,513 s in grt-15
(route-6: 1,315 s) and global route 2,179 s (route-6: 2,600 s).

Not run: detailed routing of either, so the wider keep-out has not yet been
routed.
