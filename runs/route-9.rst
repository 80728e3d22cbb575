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
added, every other net held (odb's do-not-touch, cleared after):

.. code-block:: text

                                      place-2 (route-8's flow)   grt-22 (3a32893)
   first repair pass                  535 fanout, 4,444 long     5 slew, 4,456 long wires,
                                      wires, 7,392 buffers       6,733 buffers
   nets over 48 loads it built        (limit on every net)       2, split: 178 buffers
   synthesized nets over 48 held      none                       522
   timing repair, start               -285.1 ps, 4,019 failing   -101.5 ps, 2,653 failing
   placement, core_clk SS             +58.2 ps                   +73.6 ps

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
