grt-17 to grt-19: the token search, the five repairs and the discard queue handoff
==================================================================================

Three build folders, each started empty on this machine, ran the flow from
synthesis to global route:

* grt-17, commit 81db632: the RTL of 9eac367 (the core reset last in the
  free-token search), with global placement keeping the scan flops at their
  size (2ba9197).
* grt-18, commit 78becbb: the five core reset and commit repairs
  (doc/design_review.rst, rows 40 to 44).
* grt-19, commit 6fec9bc: in addition, the discard queue written a cycle
  after the sequencer's start through a handoff register. Its RTL is the
  RTL of the current commit.

grt-18 and grt-19 ran side by side, with simulations and proofs beside them.
None of the three has been routed.

Results
-------

Setup slack on core_clk at SS (ps), the flow's own reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - grt-16 (29e5ab2)
     - grt-17 (81db632)
     - grt-18 (78becbb)
     - grt-19 (6fec9bc)
   * - synthesis, cells and cell area
     - 97,412, 14,214.8 um2
     - 98,691, 14,314.8 um2
     - 102,539, 14,713.5 um2
     - 103,102, 14,791.4 um2
   * - placement, after repair (guard band 75)
     - +75.0
     - +72.6
     - +42.2
     - +78.5
   * - clock tree, before / after repair (guard band 60)
     - -202.3 / +45.4
     - -169.6 / +24.9
     - -282.8 / +35.6
     - -250.0 / +43.5
   * - hold buffers after the tree
     - 4,507
     - 4,370
     - 4,522
     - 4,373
   * - global route, before / after repair (guard band 50)
     - -72.2 / -13.3
     - -83.7 / -90.6
     - -36.7 / -43.6
     - -141.4 / -37.2
   * - failing endpoints at global route, before / after repair
     - 47 / 63
     - 626 / 1,030
     - 94 / 684
     - 160 / 38 (TNS -215.6)
   * - overflow
     - none
     - none
     - none
     - none
   * - cells and utilization after global route
     - 118,975, 59.6%
     - 120,942, 59.9%
     - 124,131, 60.8%
     - 124,139, 60.9%

Global placement took 420 s (grt-17), 415 s (grt-18) and 532 s (grt-19),
against 1,863 s in grt-16, now that the scan flops keep their size there.
Global route took 3,129 s in grt-17 and in grt-18, and 3,978 s in grt-19.

The discard queue
-----------------

grt-17's worst paths at global route all end in rru_ckpt's discard queue,
38 levels from the commit sequencer's state through the round-robin pick of
the next restore or commit, the 48-to-1 selects of the picked channel's list
head and flags, and the decode into the enables of the queue's 64 entries
(reports/5_1_grt_timing.rpt):

.. code-block:: text

   slack  levels startpoint                                 endpoint
   -90.6  38     u_control.u_ckpt.seq_state[2]$_SDFFE_PN0P_/QN u_control.u_ckpt.discard_queue[161]$_DFFE_PP_/D
   -89.5  38     u_control.u_ckpt.seq_state[2]$_SDFFE_PN0P_/QN u_control.u_ckpt.discard_queue[162]$_DFFE_PP_/D

In grt-18 an STA of the global-route database (OpenROAD on 5_1_grt.odb,
estimate_parasitics -global_routing, find_timing_paths at the slow corner
with one path an endpoint, grouped by register names) puts 508 of the 684
failing endpoints on the same queue, from the COMMIT slot's channel:

.. code-block:: text

   count  worst  startpoint                           endpoint
     508  -35.3  u_control.u_ckpt.slot_channel[*]     u_control.u_ckpt.discard_queue[*]
      47  -23.1  u_control.u_rewind.r0_tag[*]         u_control.u_rewind.armed_q[*]
      41  -23.9  u_control.u_tokens.retire_channel[*] u_control.u_rewind.command_token[*]
      27  -12.9  u_gate.res_entry_channel[*]          u_control.u_ckpt.w_wdata[*]
      18   -9.0  u_core_reset.rst_n                   u_control.u_tokens.outstanding[*]
      12  -16.4  u_control.u_ckpt.restoring[*]        u_control.u_rewind.abort_closed[*]
       4  -43.6  u_control.u_tokens.clear_token[*]    u_control.u_tokens.free_token[*]

Commit 6fec9bc registers the handoff (valid, index and the 8-bit list head)
and writes the queue from it in the next cycle, and a read of the entry
still in flight takes it from the handoff register. The pick then ends at
15 flops in place of the 512 of the queue. In grt-19 the queue's entries
are off the list of failing endpoints: repair at global route ended at
-37.2 ps on 38 endpoints (TNS -215.6 ps), against -43.6 ps on 684 (TNS
-9,824.1 ps) in grt-18. Before repair grt-19 stood at -141.4 ps on 160
endpoints; its worst paths before repair were not listed, since the stage
reports paths only after it. After repair (reports/5_1_grt_timing.rpt):

.. code-block:: text

   slack  levels startpoint                                    endpoint
   -37.2  30     u_control.u_tokens.clear_token[3]$_DFFE_PP_/QN u_control.u_tokens.free_token[2]$_DFF_P_/D
   -16.0  27     u_control.u_tokens.clear_token[1]$_DFFE_PP_/QN u_control.u_tokens.free_token[1]$_DFF_P_/D
   -15.6  29     u_control.u_ckpt.slot_valid[0]$_SDFFE_PN0P_/QN u_control.u_ckpt.discard_write[5]$_SDFF_PN0_/D
   -11.1  29     u_control.u_ckpt.slot_valid[0]$_SDFFE_PN0P_/QN u_control.u_ckpt.discard_count[5]$_SDFF_PN0_/D
    -8.1  24     u_gate.tail[14]$_SDFFE_PN0P_/QN                u_gate.g_entry[2].u_fill_gate.icg_split1/ENA

The free-token search, from the register of the token that a retire clears
through the 256-bit maps into the next free token, now leads, and the
queue's write pointer and count still take the pick's decision in the
same cycle. Both are the next causes to take out.

Repair at global route
----------------------

In grt-17 and grt-18 the slack after repair is worse than before it. The
stage first repairs slew and capacitance with its 20% margins, which in
grt-18 inserted 2,806 buffers on 2,116 nets, and timing repair then
resized 539 cells. The incremental route of the changed nets ended at
-43.6 ps with 684 failing endpoints, against -36.7 ps and 94 before. The
electrical repair at global route costs setup on the critical nets and is
the next setting to revisit.

grt-18 after its first global route, before repair, and its congestion map (the
most used edges lie
west of the middle, below the north-west checkpoint pair, and between the
two south-east macro groups; no edge overflows):

.. image:: images/grt-18.png

.. image:: images/grt-18_congestion.png

Not run: detailed routing, the ECO and sign-off of any of the three. The
STA census was made only for grt-18.
