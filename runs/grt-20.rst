grt-20 and grt-21: slew and clock slew repair before detailed routing
=====================================================================

Eco-6's sign-off (runs/eco-6.rst) missed two limits: slew over 320 ps on
31 pins at SS (35 at TT, 88 at FF) and clock slew over 60 ps at TT on 4
register clock pins (worst 73.5 ps). A flavour swap is all the ECO can give
them, so the mends go into the stages before detailed routing. These runs
judge them at global route. None of them has been routed.

Where the misses come from
--------------------------

An own timing run of eco-6's database (OpenROAD, the typical Liberty views
that sign-off reads, the SDC of the functional mode, the flow's own
extraction 5_3_eco_routed.spef; the script stays outside the repository)
gave 35 pins over the slew limit and 73.487 ps of clock slew at
tc_drain_ack's register at TT, the figures of sign-off to the picosecond.
Of the 90 pins over the limit in sign-off at any corner, 87 are loads of
three nets that placement repair built; the other three hang on two-pin
nets. Worst slew in sign-off, global route's estimate at SS (route-7's
5_1_grt.odb), and the routed wire of each net (6_final.def):

.. code-block:: text

   net       driver           loads  sign-off worst   global route, SS   routed wire (um), M2 / M3 / M4 and up
   net25796  BUFx10 (SLVT)    103    349.2 ps (FF)    240.6 ps           32 / 43 / 7
   net25807  BUFx10 (SLVT)     84    335.9 ps (FF)    175.6 ps           31 / 28 / 7
   net20328  BUFx24 (SLVT)     61    331.8 ps (FF)    240.6 ps           27 / 69 / 33
   net35095  BUFx4f (SLVT)      1    383.5 ps (SS)    453.1 ps           two pins
   net24821  BUFx2 (SLVT)       1    348.0 ps (SS)    609.3 ps           two pins, an SRAM input
   _091696_  AO21x1 (SLVT)      1    320.3 ps (SS)    475.3 ps           two pins

Global route read the three large nets at 55 to 72% of sign-off's figure,
while its 20% slew margin assumes a far smaller error; two nets of 96 and
101 loads of the same kind passed. The three two-pin nets were over the
limit on global route's own estimate when the stage ended: its slew repair
runs before timing and hold repair, which left 16 pins over the limit there.

The clock pins: tc_drain_ack's register hangs on a trunk net of the tree
(clknet_5_31_0_core_clk_regs, a BUFx16f that drives seven more clock
buffers) at 61 um from the nearest leaf buffer, and the other three on two
small gates, an ICGx2 to 2 registers and an ICGx3 to 8, which global route
estimated at 96.5 and 88.1 ps at SS (sign-off at TT: 64.5 and 60.9 ps).

The mends tried
---------------

Each was probed in an OpenROAD session on route-7's 5_1_grt.odb before it
went into a run. The probe scripts stay outside the repository; the
figures are read from their logs.

* Clock sinks (commit 099cd0c and later). A register on a net with fewer
  register pins than clock buffers driving nets of their own moves to the
  leaf net below it whose driver is nearest, before the first global
  route: tc_drain_ack moves to clknet_leaf_176_core_clk_regs (70.6 to
  42.5 ps at SS on the estimate). Clock gates whose registers read more
  than 60 ps at either corner on the estimate take ICGx5, after the last
  repair command: 8 gates, and the worst register clock pin on the
  estimate falls from 96.5 to 72.7 ps, on a gate that is ICGx5 already.
* Edits after the session's first estimate of parasitics stop every later
  repair command with EST-0104 (inconsistent parasitics state), also after
  estimate_parasitics is run again (probes: the moves, then repair_design;
  the gates sized, then repair_design; both after the incremental route had
  ended). A move made before the first estimate, and a size change made
  after the last repair command, passed. The stage is ordered so.
* Fanout limit of 48 at global route, before timing repair (grt-20, below).
* Fanout limit of 48 in the slew pass after hold repair, for nets whose
  driver kept 60 ps of setup slack (13 nets kept whole; commit cb35594,
  probe): 482 fanout violations, 2,230 buffers, core_clk at SS from -37.2
  to -153.4 ps (997 failing endpoints) once the changed nets were routed
  again, and 437 ps of slew on scan-enable pins of u_ckpt.
* A second slew pass after hold repair with the first pass's margins and
  50 um wire limit, no fanout limit (probe): 33 slew violations and 1,167
  long wires found, 1,473 buffers, core_clk at SS from -37.2 to -103.1 ps,
  and -101.1 ps once the changed nets were routed again.

grt-20
------

Commit 099cd0c in a copy of route-7's build folder, so synthesis to the
tree were up to date by their hashes: the fanout limit of 48 and the
second slew pass (margins and wire limit of the first) at global route,
and the clock sink repair. The stage took 7,269 s (route-7's global route:
3,978 s).

.. code-block:: text

                                     grt-19 (route-7)         grt-20
   before repair, core_clk SS        -141.4 ps                -156.8 ps
   first slew pass                   202 slew, 2,281 long     209 slew, 523 fanout, 2,288 long,
                                     wires, 3,169 buffers     4,116 buffers
   timing repair, start / end        -148.1 / -37.2 ps        -361.9 / -146.7 ps
   hold buffers                      140                      158
   second slew pass                  none                     440 slew, 1,173 long wires,
                                                              2,208 buffers
   end, core_clk SS                  -37.2 ps (38 failing)    -201.7 ps (1,750 failing)
   end, hold at FF                   +10.0 ps                 +1.2 ps
   pins over the slew limit (est.)   16, up to 478 ps         31, up to 756 ps
   worst register clock slew (est.)  96.5 ps                  77.6 ps (an ICGx5 leaf)
   cells, cell area                  124,139, 19,815.6 um2    127,307, 20,428.5 um2

Its worst path runs from u_gate.res_entry_channel[0] through 40 levels, most
of them buffers of the new fanout trees, to a clock gate's enable in
u_ckpt (reports/5_1_grt_timing.rpt of the run). Global route's timing
repair works on 1% of the failing endpoints for 50 moves, since each move
there costs about 15 s, and cannot win back what the fanout trees cost.
grt-20 was not routed.

What the flow does now (commit b720309)
---------------------------------------

* Placement repair splits every signal net of more than 48 loads
  (designs/rru/place.tcl), so that placement's full timing repair, the
  tree's and global route's come after it.
* Global route moves registers off trunk nets before its first route and
  sizes slow clock gates after its last repair command, as above.
* Global route's slew pass after hold repair repairs only the pins over
  the limit itself: no margin and no wire cut shorter than 1,000 um.

grt-21
------

Commit b720309 in a build folder copied from route-7's, so synthesis,
floorplan and the scan stages were up to date; global placement ran again,
since designs/rru/place.tcl is one of its inputs.

The fanout limit took placement's own repair from 6,733 to 7,392 buffers
(535 fanout violations) and its timing repair from -66.5 to -285.1 ps at
the start; placement ended at +58.2 ps, under its gate of 75 ps (grt-19:
+78.5), with one net of more than 48 loads left. The stages' figures on
core_clk at SS, the flow's own reports:

.. code-block:: text

                                     grt-19 (route-7)         grt-21
   placement, after repair           +78.5 ps                 +58.2 ps
   tree, before / after repair       -250.0 / +43.5 ps        -270.8 / +37.0 ps
   global route, before repair       -141.4 ps                -102.0 ps
   first slew pass                   202 slew, 3,169 buffers  598 slew, 3,909 buffers
   timing repair, start / end        -148.1 / -37.2 ps        -214.3 / -50.1 ps
   hold buffers at global route      140                      163
   late slew pass                    none                     10 nets, 12 buffers
   end, core_clk SS                  -37.2 ps (38 failing,    -50.1 ps (84 failing,
                                     TNS -215.6)              TNS -902.7)
   end, hold at FF                   +10.0 ps                 +9.3 ps
   pins over the slew limit (est.)   16, up to 478 ps         0
   worst register clock slew (est.)  96.5 ps                  88.7 ps
   overflow                          none                     none
   cells, cell area                  124,139, 19,815.6 um2    125,638, 20,154.4 um2

Global route took 3,978 s. The register move took tc_drain_ack to
clknet_leaf_176_core_clk_regs as in the probe, and 8 gates went to ICGx5.
The worst register clock pins on the estimate stay on one of them,
u_control.u_ckpt.g_staging[5]'s field gate (icg_split3, 8 registers):
120.7 ps before it was sized and 88.7 ps after, against 73.8 ps on the next
leaf. On route-7 that leaf read 60.9 ps at TT in sign-off with an ICGx3, so
it may still miss the 60 ps limit; a gate split across its registers
would be the next mend. Setup at global route is 12.9 ps worse than
route-7's, which eco-6's flavour swaps took from -36.3 to +10.0 ps.
grt-21 has not been routed; its build folder is kept for detailed routing.
