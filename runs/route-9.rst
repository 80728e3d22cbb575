Place-2, grt-22, route-9 and eco-9: the flow of commit 3a32893
===============================================================

The current RTL (commit 6fec9bc; bench of 7669266) laid out again after
route-8 (runs/route-8.rst), whose sign-off missed setup (-22.6 ps on 7
endpoints) and clock slew at TT (72.8 ps on 7 pins). Both build folders
started from a synthesis of the same RTL by the same script, which the
stage hashes found up to date; every later stage ran in them. The stages
were called one at a time (``make place``, ``make grt``, ``make route``,
...), not as one ``make signoff``.

Place-2: the flow of route-8 reproduced
---------------------------------------

``make place`` at commit 73f9c70 (route-8's flow). Its placement repair
found 535 fanout violations, added 7,392 buffers and took core_clk at SS
from -285.1 to +58.2 ps, grt-21's figures to the tenth of a picosecond:
placement repeats at a fixed thread count. The stage's picture step then
stopped, since xvfb-run was missing on this machine (installed from
Debian's xvfb since). The folder was left there.

Placement: the fanout limit on the nets repair builds
-----------------------------------------------------

Eco-6's slew misses at sign-off were loads of three nets of 61 to 103
loads that placement repair had built (runs/grt-20.rst). Route-8's flow
put the limit of 48 on every net, which split 535 nets, mostly
synthesized nets of 49 or more loads, and cost placement 20.3 ps. Commit
3a32893 runs the placement repair once without the limit, then again
with it on the nets of more than 48 loads whose driver the first pass
added, every other net held (odb's do-not-touch, cleared after). Grt-22's
placement was run a second time to write its hash and picture, since
xvfb-run had been missing, with the command replaced by one that does
nothing; that overwrote its time file, and the database's time stamp
puts the stage at about 600 s:

.. code-block:: text

                                      place-2 (route-8's flow)   grt-22 (3a32893)
   first repair pass                  535 fanout, 4,444 long     5 slew, 4,456 long wires,
                                      wires, 7,392 buffers       6,733 buffers
   nets over 48 loads it built        (limit on every net)       2, split: 178 buffers
   synthesized nets over 48 held      none                       522
   timing repair, start               -285.1 ps, 4,019 failing   -101.5 ps, 2,653 failing
   placement, core_clk SS             +58.2 ps                   +73.6 ps
   stage time                         491 s                      about 600 s

Clock gates by reach
--------------------

The gate split of the tree stage also cuts a group while one of its
registers stands more than 20 um (Manhattan) from the group's centre,
where the gate is placed. Route-8's field_value[1] stood 34 um from its
gate. On grt-22's global placement, a probe (an OpenROAD session with the
stage's own procedures, outside the repository) found 1,532 groups by
count and box alone, 57 of them reaching 20 um or more (one 33 um). In
the tree stage on the detailed placement the reach added 69 groups, to
1,601 gates (1,461 of them copies).

.. code-block:: text

   tree, before / after repair        -287.0 / +41.1 ps on core_clk at SS (grt-21: -270.8 / +37.0)
   hold at FF after the tree           +1.2 ps
   cells after the tree                121,073, 19,353.9 um2

Global route (grt-22)
---------------------

Global route's timing repair now has 100 moves (grt-21: 50, which ended
with 84 endpoints failing).

.. code-block:: text

                                      grt-21 (route-8)           grt-22
   before repair, core_clk SS         -102.0 ps                  -200.2 ps, 305 failing
   first slew pass                    598 slew, 3,909 buffers    215 slew, 2,239 long wires,
                                                                 3,174 buffers
   timing repair, start / end         -214.3 / -50.1 ps          -167.3 / -42.7 ps
   hold buffers                       163                        151
   late slew pass                     10 nets, 12 buffers        27 nets, 37 buffers
   end, core_clk SS                   -50.1 ps (84 failing,      -42.7 ps (63 failing,
                                      TNS -902.7)                TNS -783.7)
   end, hold at FF                    +9.3 ps                    +10.0 ps
   worst register clock slew (est.)   88.7 ps                    71.2 ps (u_gate g_entry[2])
   clock gates sized to ICGx5         8                          1
   overflow                           none                       none
   cells, cell area                   125,638, 20,154.4 um2      124,437, 19,886.9 um2

The stage took 4,423 s (grt-21: 3,978 s). Its worst paths are the
free-token search (u_tokens clear_token[3] to free_token[2], 27 levels,
-42.7 ps), rru_ckpt's arm_channel into undo_room (-30.3 ps), the
resolved entry's channel into u_tokens' allocation gates (-25.1 ps) and
the input tl_wr_ready into u_gate.u_output's 78 split gates (8 levels,
-22.5 ps). Every layer's usage is under 59% (M2 58.7%, M7 7.9%).

.. image:: images/grt-22_congestion.png

The picture is the stage's own congestion map after its first route,
before repair (reports/5_1_grt_congestion.png), scaled to 1,000 pixels and
128 colours with ImageMagick's convert; its colours are relative to the
most used edge, and no edge overflows.

Detailed routing (route-9)
--------------------------

``make route`` on grt-22's database, ten threads, on a machine of 47 GB
with 16 GB of swap. The router converged after iteration 5 with no
violation left (route-8: also after iteration 5), in 9,420 s with pin
access (route-8: 7,328 s), at a peak of 46.7 GB resident:

.. code-block:: text

   iteration  violations    elapsed    peak (MB)
   0               45338   00:37:44        41174
   1                6361   00:54:09        42607
   2                4624   00:35:12        41991
   3                 254   00:17:43        41312
   4                  31   00:02:13        40805
   5                   0   00:00:48        40805

.. image:: images/route-9.png

The picture is ``make picture PICTURE_STAGE=5_route`` (the routed
database before the ECO), scaled to 1,000 pixels and 128 colours with
ImageMagick's convert.

Clock slew at TT on the routed block
------------------------------------

An own timing run (OpenROAD, the kit's TT Liberty views of every flavour,
the SDC of the functional mode with propagated clocks, and the flow's
extraction of route-9, 5_3_eco_routed.spef, on 5_route.odb; the script
stays outside the repository), the way route-8's own runs matched
sign-off's clock slew to 0.01 ps:

.. code-block:: text

   register clock pins             25,271 (route-8: 25,271)
   pins over 60 ps at TT           0 (route-8 with eco-7 in sign-off: 7)
   worst                           54.80 ps, u_gate.g_entry[6].data[242]
                                   (route-8 with eco-7: 72.84 ps; route-6: 61.3 ps)

No pin reads over the limit, route-8's seven among them. The ECO's
swaps change the drivers' flavours after this reading; sign-off has not
judged this block.

Eco-9: the ECO on route-9
-------------------------

``make gds`` at commit 3a32893 started the ECO's repair session. Before
repair the flow's extraction read:

.. code-block:: text

   corner   clock         setup WNS      setup TNS    failing     hold WNS
   slow     core_clk          -72.3        -4485.8        254         20.5
   slow     fab_clk           181.5            0.0          0         34.5

The resizer's threshold swap (482 swaps) took core_clk at SS to -6.5 ps.
The ECO's own setup pass then looked up the input paths through each
candidate cell apart from the others, to hold them to their own margin,
and that search took two to three minutes a cell (two swaps in four
minutes), so the run was stopped. Commit 1a37c39 makes that search only
where a swap leaves the cell under the port margin on some path, and
``make gds`` at that commit ran the stage again from its start. When this
record was written its resizer had again reached -6.5 ps, and its setup
pass had made seven swaps:

.. code-block:: text

   free_token[3]   its register to SLVT -6.5 -> -2.1 ps, a NOR3x1 to LVT -2.1 -> +5.1 ps
   c_wdata[173]    its register to SLVT -1.3 -> +4.1 ps
   c_wdata[206]    its register to SLVT -0.8 -> +4.5 ps
   c_wdata[165]    its register to SLVT -0.6 -> +4.7 ps

Its skew and clock slew passes made no swap, and its slew pass gave the
SLVT flavour to two BUFx10 drivers of placement nets (place27258,
place25796). Its hold pass was running, with 40 swaps to a slower
flavour made when this record was written; the repair session's own end report,
the final stage, the GDS and sign-off had not run, so eco-9 has no final
figures.

Checks of the correlation's new step
------------------------------------

The global-route session of ``make correlation`` now gives each cell of
5_1_grt.odb its master in the routed block first. Run on grt-22's
database with a planted list of masters, it stopped as it should:

.. code-block:: text

   place27128 listed as INVx1 (no flavour twin of BUFx2)
     FLOW ERROR: place27128 is BUFx2_ASAP7_75t_L at global route and INVx1_ASAP7_75t_L
     in the routed block, which is no flavour twin
   place27128 left out of the list
     FLOW ERROR: place27128 of the global route is not in the routed block

The check itself has not run on route-9, which has no final database yet.
