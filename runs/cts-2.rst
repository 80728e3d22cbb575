cts-2 and grt-2: clock leaves at global route
==============================================

Run grt-1 lost about 390 ps of setup slack between the clock tree and global
route, and its hold fell from -15.8 to -159.4 ps. Global route of the cts-1
database was repeated with the worst hold paths printed in full. The worst
path at the slow corner ends on the C macro's write data registers:

.. code-block:: text

       7   55.8   18.9   31.5  452.6 ^ clkbuf_1_1__f_u_control.u_ckpt.c_data_clk/Y (BUFx16f_ASAP7_75t_L)
      20   53.0   35.1  180.8  633.4 ^ clkbuf_leaf_1_u_control.u_ckpt.c_data_clk/Y (BUFx16f_ASAP7_75t_L)
                 439.6  146.0  779.4 ^ u_control.u_ckpt.c_wdata[57]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   ...
                              -183.6   slack (VIOLATED)

The leaf buffer at x = 94 um drives 12 registers beside it and 8 more about
40 um to the west. Global route gives the clock layers (M4 to M7) only to nets
between clock buffers. A leaf net takes the signal layers, and this one ran on
M2 and M3 (46 and 36 ohm/um), while the tree had been built and timed with M5
wire (19 ohm/um) and 50 um clusters. The capture clock arrived 146 ps late
through the wire alone, with 440 ps of slew.

Run cts-2 rebuilt the tree of the same stitched database with M3 wire for the
estimates, 25 um clusters, balanced levels, and clock gates of more than 64
registers copied once per group of registers. Hold at global route improved
and setup did not:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Setup after tree (ps)
     - Hold after tree (ps)
     - Hold buffers
     - Setup at global route, before repair (ps)
     - Hold at global route, slow / fast (ps)
     - Setup after slew repair (ps)
   * - cts-1, grt-2
     - M5 wire, 50 um, 140 gates
     - +6.1
     - -15.8
     - 18,728
     - -385.8
     - -157.0 / -159.4
     - -173.6
   * - cts-2
     - M3 wire, 25 um, balanced, 490 gates
     - -62.8
     - -54.6
     - 18,185
     - -451.3
     - -44.8 / -89.4
     - -207.3

In cts-2 the worst endpoints after the tree and at global route were the
enables of the copied gates (``u_c_data_gate.icg_split3/ENA``), since each
enable now spreads over every copy. The limit was raised to 128 registers a
gate for the frozen netlist, which gives 155 copies instead of 350.

Most hold buffers of both trees stand at scan inputs, because the chains were
stitched by place before the tree existed. Reordering each chain after the
tree so that the flops of one leaf follow each other was tried on the cts-2
database:

.. code-block:: text

   scan order: leaf changes along the chains 18937 before, 3599 after; 14383 idle buffers removed
   hold slow: 198 endpoints below 0, 198 on SI
   hold fast: 812 endpoints below 0, 685 on SI

The reorder now runs in the clock tree stage, ahead of repair. The run cts-2
was stopped in its global route repair, since its tree settings had been
superseded.

Run grt-2 took the cts-1 database through global route again, with setup
repair capped at 50 moves. Global route had no overflow. Slew repair brought
setup to -173.6 ps, the 50 moves to -56.9 ps (TNS -227,500 ps), and hold
repair then took the fast-corner hold from -159.4 ps to -114.6 ps, where it
stalled on a scan input while TNS fell from -5,037 to -667 ps:

.. code-block:: text

   [INFO RSZ-0046] Found 795 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -159.368 | -5036.899 | u_control.u_ckpt.arm_old[70]$_DFF_P_/SI
        740 |       0 |     441 |            0 |    +0.3% | -114.601 | -666.577 | u_control.u_ckpt.arm_old[118]$_DFF_P_/SI

Legalization after the repair moved the placement by 2% of its wire length,
and the incremental global route that followed had not ended 75 minutes later,
when the run was stopped. Its database was not written. The stage now routes
the repaired design again from scratch.
