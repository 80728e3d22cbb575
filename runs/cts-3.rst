synth-3 to grt-4: the frozen netlist
=====================================

The RTL was frozen at 280396f after three fixes that failing runs called for:
a count beat taken in the cycle its channel's miss is decided, assertions that
fired before the first reset, and a group response lost when the core reset
arrived. Synthesis gave 95,811 cells and 14,038.3 um2 of cells, 15,859.5 um2
with scan flops, and the outline was fixed from it:

.. code-block:: text

   floorplan: cells 15859.5 um2 with scan, macros 7393.6 um2, core 259.524 x 172.260 um, die 261.684 x 174.420 um, utilization 52.0%

Placement (place-2) met timing with +61.4 ps on core_clk and +117.0 ps on
fab_clk, 13.6 ps short of the 75 ps placement guard band. The stitched
database has 99,912 cells and 16,343.5 um2 of cells (53.1%).

The tree of cts-3 was built with M3 wire, 25 um clusters and balanced levels.
Clock gates with more than 128 registers were copied for each group of at most
128 (29 gates, 155 copies), and the chains were reordered by leaf after the
tree:

.. code-block:: text

   clock gates: 29 gates with more than 128 registers split, 155 copies added
   scan order: leaf changes along the chains 18835 before, 3615 after; 0 idle buffers removed
   cts: 6200 hold buffers added
   4_cts: 111016 cells, cell area 18211.3 um2, macros 7393.6 um2, taps and fill 181.3 um2, utilization 57.3%

.. list-table::
   :header-rows: 1

   * - Run
     - Setup after tree, SS (ps)
     - Hold after tree, FF (ps)
     - Hold buffers
     - Cells
     - Stage time
     - Setup at global route before repair (ps)
     - Hold at global route, SS / FF (ps)
   * - cts-1, grt-2 (trial netlist)
     - +6.1
     - -15.8
     - 18,728
     - 121,215
     - 68 min
     - -385.8
     - -157.0 / -159.4
   * - cts-3, grt-3
     - -40.9
     - +4.7
     - 6,200
     - 111,016
     - 27 min
     - -194.5
     - -51.0 / -107.9

The tree of cts-3 reads worse than that of cts-1 after repair because it is
timed with M3 wire, but it loses half as much at global route, and its hold
repair needed a third of the buffers. Skew on core_clk stays at about 270 ps
(latency 252 to 572 ps, the macros last), and the worst setup endpoints after
the tree are the enables of the copied gates.

On the clock-tree database, structure, crossings, equivalence with the
synthesized netlist (scan_en held at 0) and gate-level simulation of all twelve
runs from two random starts passed through `signoff run --only`. The project's
scan shift simulation passed all 16 reordered chains.

Global route took 8 min 45 s with no overflow, 1,492,515 um of wire and usage
of M2 51.6%, M3 48.2%, M4 45.6%, M5 30.9%, M6 31.2% and M7 10.9%.

Run grt-3 then repaired at global route: slew repair, 50 setup moves, and hold
repair at both corners, which fixed all 617 hold endpoints with 274 buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 617 endpoints with hold violations.
       final |       4 |     274 |            0 |    +0.3% |  10.015 |   0.000 | u_gate.g_entry[15].data[323]$_DFF_P_/SI

During repair, setup read -73.3 ps on the incremental routes. After the
repaired placement was legalized and routed again from scratch, with no
overflow, it read -173.0 ps, TNS -52,252 ps over 2,062 endpoints:

.. code-block:: text

   corner   clock         setup WNS      setup TNS    failing     hold WNS
   slow     core_clk         -173.0       -52252.3       2062         20.8
   slow     fab_clk           -35.0         -213.0          7         18.6
   fast     core_clk          118.6            0.0          0        -19.2
   5_1_grt: 112182 cells, cell area 18361.9 um2, macros 7393.6 um2, taps and fill 181.3 um2, utilization 57.6%

The stage took 52 minutes. Most of what repair gained on its own incremental
routes was lost when the design was routed again, so setup repair at global
route is of little use here. The remaining setup belongs to a repair on the
extracted routed database, as a scripted ECO stage.

The comparison of this netlist with the RTL (``signoff run --only rtl`` on the
clock-tree database) failed: Yosys had re-encoded two state machines of
rru_ckpt with extra bits, and replaced registers that always load 1 by
constants, so 924 registers had no partner and 3,066 next states and
``pr_req[61]`` differed. Synthesis now keeps the RTL's state encoding and the
RTL drives those flags as constants (commit 88a2a74). The frozen pass is being
rebuilt from that synthesis, so no detailed route was started on grt-3.

.. image:: images/grt-3.png

.. image:: images/grt-3_congestion.png

The congestion map is hottest in the west half of the middle band, below W
and C, where the checkpoint staging, the undo log and the write buffer's
western registers meet.

The netlist of 88a2a74 (synth-4, 95,477 cells, 13,967.8 um2) passed the
comparison with the RTL on its floorplan database, with 31 of 77,619 compare
points resting on 20,000 random cycles. Placed in the fixed outline (place-3)
it met timing with +55.8 ps on core_clk and +94.5 ps on fab_clk, 19.2 ps short
of the placement guard band.

The clock-tree stage on that placement (cts-4, same settings as cts-3) took 19
minutes and added 6,074 hold buffers, with setup -79.7 ps (TNS -4,992 ps) and
hold -35.6 ps at SS and -30.8 ps at FF. Hold repair stopped on scan enable
pins it could not fix within the setup margin:

.. code-block:: text

   [INFO RSZ-0046] Found 4977 endpoints with hold violations.
       final |      58 |    6074 |            0 |    +2.5% | -37.708 | -1238.966 | u_control.u_ckpt.discard_queue[251]$_DFFE_PP_/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   4_cts: 110662 cells, cell area 18127.8 um2, macros 7393.6 um2, taps and fill 181.3 um2, utilization 57.1%

The scan enable reaches every flop from one port through a buffer tree built
before the clock tree, so flops on late leaves see it early. It is held at 0
in the functional mode, and the misses matter for the shift mode only.

Global route of cts-4 (grt-4) had no overflow, with usage close to grt-3's
(M2 51.4%, M3 47.7%, M4 45.6%, M5 31.9%, M6 31.6%, M7 10.3%). Before repair,
setup read -204.6 ps with TNS -218,715 ps over 3,753 endpoints, and hold
-46.5 ps at SS and -71.9 ps at FF. Its repair was still running when this
record was written, and its database was not saved.
