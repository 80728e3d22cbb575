Route-8, eco-7 and eco-8: the flow of commit b720309 routed and judged
======================================================================

Route-8 takes grt-21's build folder (runs/grt-20.rst; every stage from
global placement to global route read commit b720309, whose placement and
global route mend eco-6's slew and clock slew misses) through detailed
routing, the ECO (eco-7), the final stage and the GDS in one ``make gds``
at commit a00909f, whose flow is b720309's, and then ``make signoff`` in
the same folder, which found every stage up to date and ran sign-off and
the project's own checks. The folder was not started empty: grt-21's,
continued. Eco-8 is the ECO of commit 2dfb0c4 on route-8's routed
database, in a copy of that folder.

Detailed routing
----------------

Ten threads, on a machine of 47 GB with 24 GB of swap. The router
converged after iteration 5 with no violation left (route-7: after
iteration 11), in 7,328 s with pin access (route-7: 9,144 s), at a peak of
47.1 GB resident (46.0 GB as the router counts it).

.. code-block:: text

   iteration  violations    elapsed    peak (MB)
   0               43457   00:28:21        43078
   1                6115   00:41:32        46003
   2                4575   00:27:56        46003
   3                 218   00:15:55        46003
   4                  28   00:01:24        46003
   5                   0   00:00:32        46003

Eco-7: the ECO of commit b720309
--------------------------------

``make eco_repair`` took 1,395 s and ``make eco`` 83 s:

.. code-block:: text

   before repair   core_clk SS -70.9 ps, 227 failing, TNS -3,895.9 ps; FF hold -7.2 ps
   setup swaps     378 (the resizer's threshold swap), stopped at -22.5 ps from its 42nd pass on
   slew swaps      0 (no data pin over its limit)
   hold swaps      45 cells to a slower flavour
   eco: 423 cells changed flavour (0 for slew, 45 for hold), no cell moved; 8.3% of logic cells in the fastest flavour
   eco: 423 swaps put onto the routed database, 0 signal nets without wires as before

The final stage (285 s) on the flow's extraction:

.. code-block:: text

   corner   clock         setup WNS      setup TNS    failing     hold WNS
   slow     core_clk          -22.6          -33.3          7         21.6
   slow     fab_clk           168.4            0.0          0         36.0
   slow     reg_clk          5753.0            0.0          0         38.1
   fast     core_clk          227.8            0.0          0          2.3
   fast     fab_clk           353.1            0.0          0         11.0
   fast     reg_clk          5863.8            0.0          0         14.6

   6_final: 125638 cells, cell area 20154.4 um2, macros 7393.6 um2, taps and fill 16051.7 um2, utilization 61.6%

Route-7 read -36.3 ps before its ECO, route-8 -70.9 ps. Route-8's worst
path runs from u_control.u_tokens.clear_token[6] through 34 cells of the
free-token search to free_token[2], and its capturing register is clocked
63 ps before the launching one at SS (leaf 226 below
clkbuf_5_23_0_core_clk_regs, leaf 210 below clkbuf_5_21_0, which drives 9
loads in 55 ps). The other six failing endpoints, u_ckpt's c_wdata[144] to
[222] from u_gate.res_entry_channel[0], were within 4.2 ps. The resizer's
threshold swap left cells of slower flavours on the worst path (an AO22x1
and two buffers in RVT, three cells in LVT) and swapped no register.

Sign-off of eco-7
-----------------

``make signoff`` at commit a00909f in the same folder found every stage up
to date and ran sign-off (eight jobs) beside the views and the project's
own checks; it took 5,568 s, for most of it beside the own timing runs
below, eco-8's ECO and eco-8's sign-off, and failed on stage-gates,
correlation and signoff.

.. code-block:: text

   PASS  lock, design, size, structure, bench, crossings, equiv, placement,
         coverage, grid, gatesim (24 of 24), parasitics, corners, power, lvs (7 of 7),
         drc (3 of 3), mutants, rtl (7 of 7), macros, exceptions, constrained (19 of 19),
         sdc (22 of 22), ir (2 of 2), routing (6 of 6), goals
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/*: nothing fails under the pending row rru:electrical:slew/*/*: remove the row
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.022585 ns (at least 0), u_control.u_tokens.clear_token[6]$_DFFE_PP_/QN
             to u_control.u_tokens.free_token[2]$_DFF_P_/D; 7 of 53087 endpoints miss, by 0.03331 ns in all
   OPEN  clocks       20 of 22 items passed
           fail slew/func/TT: 72.84 ps (at most 60), u_control.u_ckpt.g_staging[5].field_value[1]$_DFF_P_/CLK;
             7 of 25271 pins over
           fail slew/shift/TT: the same
   N/A   frozen, rebuilt, antenna, levels, faults, record (16 figures written to runs/signoff.csv)
   SIGNOFF FAIL rru (not signed off): 25 passed; failed: slack, electrical; open: clocks

No pin breaks the slew limit at any corner in either mode (route-7 with
eco-6: 31 at SS, 35 at TT, 88 at FF), so the slew row of signoff/pending is
removed. Hold passes at every corner in both modes, +4.3 ps at FF
(hold_slack_ns 0.004267). Setup passes in the shift mode and at TT and FF.
IR drop is 0.99% on VDD (6.91 mV) and 1.42% on VSS (9.92 mV), static, from
the 109 M9 pin shapes of each rail; power 82.99 mW.

The project's own checks: the views with their read-back (643 s), the scan
shift of every chain (16 of 16), the four-state reset run, the floorplan
check on 6_final, the final checks (SLVT 8.3% of logic cells, 10,488) and
the bad-input cases pass. The stage gates fail on core_clk at all four
(+58.2 ps placed against 75, +37.0 after the tree against 60, -50.1 at
global route against 50, -22.6 at sign-off against 0). The correlation of
global route (before the ECO) with the extraction (after it) fails on its
largest difference, -53.6 ps, with 3 endpoints beyond 50 ps (u_ckpt's
handoff_index[0] to [2]: +36.3 to +36.8 ps extracted, -16.4 to -17.3 ps at
global route); mean -11.7 ps, deviation 17.4 ps, and every layer's
capacitance within 10% (M6 -6.3% to M7 +5.2%).

.. image:: images/route-8.png

The picture is ``make picture PICTURE_STAGE=6_final``, scaled to 1,000
pixels and 128 colours with ImageMagick's convert.

Own timing runs of eco-7
------------------------

An OpenROAD session with sign-off's typical, slow or fast Liberty views,
the SDC of the functional mode and the flow's extraction
(5_3_eco_routed.spef), one corner each (the script stays outside the
repository), read on 5_3_eco:

.. code-block:: text

   corner   pins over the slew limit   register clock pins over 60 ps   worst clock slew         setup WNS
   SS       0                          2,363                            88.9 ps                  -22.58 ps (7 endpoints)
   TT       0                          7                                72.8 ps                  met
   FF       0                          1                                65.5 ps                  met

The seven pins at TT hang on two ICGx5 gates: u_ckpt g_staging[5]'s field
gate (icg_split3, 72.8 ps at field_value[1]) and u_gate g_entry[8]'s fill
gate (icg_split34, six pins from 60.2 to 62.2 ps). Setup matches sign-off
to 0.01 ps. The same session reads hold at FF on the input scan_in[7]
into u_tokens.g_queue[11].entry_value[15] at -2.04 ps, where sign-off
reads +4.3 ps: it reads the SDC before the parasitics, so the port
budgets' reference register (at_mean_arrival) is chosen on other delays
(u_gate.g0_be[63], clocked 6.3 ps before sign-off's g_entry[4].be[61]).
These sessions are therefore no measure of hold on input paths.

Probes of single swaps on the same database: the six slower cells of the
worst path to SLVT gave -17.1 ps; the capturing registers of the seven
failing endpoints to SLVT, -12.2 ps (the c_wdata endpoints passed); the
leaf buffer of free_token[2] (clkbuf_leaf_226, 20 registers) to RVT,
-3.5 ps with no new failing endpoint. Both gates to SLVT took g_entry[8]'s
pins to 58.5 ps at TT and g_staging[5]'s field_value[1] only to 69.7 ps:
that register stands 34 um from its gate (16.3 um across, 17.8 um up),
where the gate's other seven registers stand within 12 um, so its wire,
not the gate, sets its slew.

Eco-8: the ECO of commit 2dfb0c4
--------------------------------

After the resizer's threshold swap the ECO now runs three passes of its
own, each a swap between flavour twins that keeps every wire:

* setup: each cell of a path still failing at SS, its capturing register
  included, takes the next faster flavour where the endpoint gains and
  hold through the cell keeps the input paths' margin (9.1 ps here), or
  its slack from before if that was lower;
* skew: the driver of a failing capturing register's leaf takes the next
  slower flavour where every register on the leaf keeps its setup and hold
  margins;
* clock slew: the driver of register clock pins over 70 ps at SS (about
  56 ps at TT, since route-8's pins read 0.79 to 0.82 times at TT what they
  read at SS) takes the next faster flavour on the same condition.

``make eco`` in a copy of route-8's build folder (eco_repair 1,917 s
beside route-8's sign-off, eco 73 s):

.. code-block:: text

   setup pass      10 swaps: free_token[2] -22.6 -> -9.1 ps (its register, 4 path cells),
                   c_wdata[144], [150], [152], [153], [208] met by their registers;
                   c_wdata[222]'s register refused (its hold would fall to 5.0 ps)
   skew pass       1 swap: clkbuf_leaf_226_core_clk_regs to RVT, free_token[2] -9.1 -> -0.4 ps;
                   c_wdata[222]'s gate (icg_split5) to RVT refused
   clock slew      6 gates to SLVT (g_staging[5]'s and five of u_gate's fill gates),
                   g_entry[11]'s refused
   hold swaps      45, as in eco-7
   eco: 440 cells changed flavour (10 for setup after the resizer, 1 for skew, 6 for clock slew, 0 for slew, 45 for hold), no cell moved; 8.4% of logic cells in the fastest flavour
   eco: 440 swaps put onto the routed database, 0 signal nets without wires as before

   corner   clock         setup WNS      setup TNS    failing     hold WNS
   slow     core_clk           -1.6           -1.9          2         21.6
   fast     core_clk          227.8            0.0          0          2.3

The own timing runs on eco-8's 5_3_eco read setup -1.57 ps at SS
(c_wdata[222]) and -0.38 ps (free_token[2]), no pin over the slew limit,
and one register clock pin over 60 ps at TT: g_staging[5].field_value[1]
at 69.7 ps.

``make gds`` in that folder (final stage and GDS), then ``signoff run
signoff/rru.toml -j 6`` into a folder of its own, beside eco-7's sign-off
and the own timing runs. Its verdicts when this record was written, 4,700
s in:

.. code-block:: text

   PASS  lock, design, size, structure, bench, placement, equiv, crossings, grid,
         coverage, parasitics, corners, gatesim (24 of 24), lvs (7 of 7), power,
         drc (3 of 3), rtl (7 of 7), mutants, macros, exceptions, constrained (19 of 19),
         sdc (22 of 22), ir (2 of 2)
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*/*: nothing fails under the pending row rru:electrical:slew/*/*: remove the row
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.001565 ns (at least 0), u_gate.res_entry_channel[0]$_DFF_P_/QN
             to u_control.u_ckpt.c_wdata[222]$_DFF_P_/D; 2 of 53087 endpoints miss, by 0.001943 ns in all
   OPEN  clocks       20 of 22 items passed
           fail slew/func/TT: 69.65 ps (at most 60), u_control.u_ckpt.g_staging[5].field_value[1]$_DFF_P_/CLK;
             1 of 25271 pins over
           fail slew/shift/TT: the same

Hold passes at every corner in both modes and no pin breaks the slew limit;
the clock slew and setup figures are those of the own timing runs. The
routing check had not finished, so the run has no final verdict.

What is left
------------

* Clock slew at field_value[1] needs its register moved toward its gate,
  or its gate split, before detailed routing; no flavour reaches it.
* Setup: 1.6 ps on c_wdata[222], whose register's swap would leave 5.0 ps
  of hold, and 0.4 ps on free_token[2]. A second setup pass after the skew
  pass was not run.
