Runs
====

Every flow run that decided something, newest last. Slack is setup at the slow
corner (SS 0.63 V 100 C) on core_clk with the flow's SDC, 5% OCV and
uncertainty; hold is at the fast corner. Areas are standard cells without fill,
taps or macros. Synthesis rows are timed with ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - synth-1
     - f87a6e0
     - synthesis, 64 channels
     - +267.6
     - 0
     - not run
     - n/a
     - n/a
     - 15,319
     - 106,754
     - synth-1.rst
   * - synth-2
     - 22b7e0a
     - synthesis, 48 channels
     - +271.4
     - 0
     - not run
     - n/a
     - n/a
     - 13,923
     - 95,085
     - synth-1.rst
   * - place-1
     - 22b7e0a
     - detailed placement with repair
     - +68.9
     - 0
     - -12.6 (ideal clocks)
     - 0 (estimate)
     - not run
     - 15,744 (with scan)
     - 104,299 placed instances
     - place-1.rst
   * - cts-1
     - c0a0e8f
     - scan stitching and clock trees with repair
     - +6.1
     - 0
     - -15.8
     - n/a
     - not run
     - 18,950
     - 121,215
     - cts-1.rst
   * - grt-1
     - c0a0e8f
     - global route, timing repair stopped
     - -25.3 (repair stopped)
     - not read
     - -159.4 (before repair)
     - 0
     - not run
     - not written
     - not written
     - cts-1.rst
   * - cts-2
     - 1dc725b (trial netlist)
     - clock trees with M3 wire, 25 um clusters, 64-register gates
     - -62.8
     - -2,315
     - -54.6
     - n/a
     - not run
     - 19,408
     - 122,903
     - cts-2.rst
   * - grt-2
     - 36c12e5 (cts-1 database)
     - global route with 50 setup moves and hold repair, stopped in the route after repair
     - -56.9 (after setup repair)
     - -227,500
     - -114.6 (repair stalled)
     - 0 before repair
     - not run
     - not written
     - not written
     - cts-2.rst
   * - synth-3
     - 280396f (RTL freeze)
     - synthesis, 48 channels
     - +277.5
     - 0
     - not run
     - n/a
     - n/a
     - 14,038
     - 95,811
     - cts-3.rst
   * - place-2
     - 1dc725b
     - detailed placement with repair, frozen outline
     - +61.4
     - 0
     - not read
     - 0 (estimate)
     - not run
     - 16,344 (stitched, with scan)
     - 99,912
     - cts-3.rst
   * - cts-3
     - 1dc725b
     - split clock gates, scan chains reordered by leaf
     - -40.9
     - -914
     - +4.7
     - n/a
     - not run
     - 18,211
     - 111,016
     - cts-3.rst
   * - grt-3
     - bab6c93
     - global route with repair, routed again after repair
     - -173.0
     - -52,252
     - -19.2
     - 0
     - not run
     - 18,362
     - 112,182
     - cts-3.rst
   * - synth-4
     - 88a2a74
     - synthesis with the RTL's state encoding
     - +244.8
     - 0
     - not run
     - n/a
     - n/a
     - 13,968
     - 95,477
     - cts-3.rst
   * - place-3
     - 88a2a74
     - detailed placement with repair, synth-4 netlist
     - +55.8
     - 0
     - not read
     - 0 (estimate)
     - not run
     - not read
     - not read
     - cts-3.rst
   * - cts-4
     - 88a2a74
     - clock trees as cts-3, synth-4 netlist
     - -79.7
     - -4,992
     - -30.8 (-35.6 at SS)
     - n/a
     - not run
     - 18,128
     - 110,662
     - cts-3.rst
   * - grt-4
     - 88a2a74
     - global route of cts-4, before repair; repair not finished
     - -204.6 (before repair)
     - -218,715
     - -71.9 (before repair)
     - 0
     - not run
     - not written
     - not written
     - cts-3.rst
   * - grt-5
     - 06111d2
     - global route of cts-4, repaired and routed again, no hold check from scan_en
     - -200.6
     - -256,414
     - -13.7
     - 0
     - not run
     - 18,240
     - 111,484
     - route-1.rst
   * - route-1
     - 910f650
     - first iteration of detailed route, final stage, GDS, whole sign-off run (SIGNOFF FAIL, 85 min)
     - -286.1 (extracted)
     - -479,200
     - -18.0 (extracted)
     - 0
     - 110,761 router violations; lvs 2,514 shorts; drc 30 rules
     - 18,240
     - 111,484
     - route-1.rst
   * - place-4
     - 34182bb
     - detailed placement with repair, synth-4 netlist, fitted RC, grid at 7.2 um
     - +41.7
     - 0
     - -12.6 (ideal clocks)
     - 0 (estimate)
     - not run
     - not read (design area 23,851 with macros and taps)
     - 99,490
     - route-2.rst
   * - cts-5
     - 34182bb
     - clock trees as cts-4, repair stalled on a clock gate's SE pin
     - -100.7
     - -6,822
     - +7.0
     - n/a
     - not run
     - 18,126
     - 110,388
     - route-2.rst
   * - grt-6
     - 34182bb
     - global route of cts-5, repaired and routed again
     - -183.3
     - -445,122
     - -65.6
     - 0
     - not run
     - 18,360
     - 112,015
     - route-2.rst
   * - synth-5
     - 95dd902
     - synthesis, rewind decision from per-channel flags
     - +243.1
     - 0
     - not run
     - n/a
     - n/a
     - 13,977
     - 95,807
     - route-2.rst
   * - place-5
     - 95dd902
     - detailed placement with repair, no flow timing from scan_en
     - +75.9
     - 0
     - -12.7 (ideal clocks)
     - 0 (estimate)
     - not run
     - not read (design area 23,897 with macros and taps)
     - 100,571
     - route-2.rst
   * - cts-6
     - 95dd902
     - clock trees with leaf nets cut at 40 um
     - +7.7
     - 0
     - +4.7
     - n/a
     - not run
     - 18,199
     - 111,687
     - route-2.rst
   * - grt-7
     - 95dd902
     - global route of cts-6, repaired and routed again
     - -46.7
     - -4,490
     - -21.5
     - 0
     - not run
     - 18,411
     - 112,881
     - route-2.rst
   * - route-2
     - 95dd902
     - first iteration of detailed route, final stage, GDS, sign-off run stopped before routing ended
     - -110.5 (extracted and sign-off)
     - -35,083
     - -26.0 (extracted and sign-off)
     - 0
     - 107,907 router violations; lvs 2,406 shorts; drc 29 rules
     - 18,411
     - 112,881
     - route-2.rst
   * - route-2a
     - 95dd902 with a spacing-only trunk rule
     - first iteration of detailed route on route-2's global route
     - not timed
     - not timed
     - not timed
     - 0
     - 71,191 router violations
     - 18,411
     - 112,881
     - route-2a.rst
   * - cts-7a to cts-7d
     - 95dd902 to 389b2b5
     - clock tree on place-5's placement, before repair
     - -367.5 (cts-7d, before repair)
     - -169,630
     - not run
     - n/a
     - not run
     - not read
     - not read
     - cts-7.rst
   * - cts-7e
     - 389b2b5
     - clock trees with repair (build lost in global route)
     - +38.4
     - not read
     - -2.1
     - n/a
     - not run
     - not read
     - 107,401
     - cts-7.rst
   * - place-6
     - 3180e4f
     - detailed placement with repair
     - +66.8
     - 0
     - not run
     - 0 (estimate)
     - not run
     - not read
     - not read
     - route-3.rst
   * - cts-8
     - 3180e4f
     - clock trees with repair
     - +0.3
     - 0
     - +4.6
     - n/a
     - not run
     - 17,499
     - 107,330
     - route-3.rst
   * - grt-8
     - 3180e4f
     - global route with repair inside an incremental route
     - -122.4
     - -56,096
     - +8.4
     - 0
     - not run
     - 17,724
     - 108,807
     - route-3.rst
   * - route-3
     - 3180e4f
     - detailed route to iteration 53 of 64 (session ended)
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 3 router violations (M6 metal spacing) from iteration 21
     - 17,724 (before routing)
     - 108,807 (before routing)
     - route-3.rst
   * - synth-7 to grt-9
     - 6f1c53a
     - synthesis to global route from a clean build; every figure repeats
       place-6, cts-8 and grt-8
     - +66.8 / +0.3 / -122.4
     - 0 / 0 / -56,096
     - n/a / +4.6 / +8.4
     - 0
     - n/a
     - 17,724
     - 108,807
     - route-4.rst
   * - route-4
     - 6f1c53a (stages), e05b82d (GDS, sign-off)
     - detailed route to iteration 25, final, GDS, views, sign-off
     - -140.2
     - -68,248
     - -6.1
     - 0
     - 10 router violations at one macro pin edge
     - 17,724
     - 108,807
     - route-4.rst
   * - eco-1
     - 6af44ed
     - ECO on route-4's routed database; its detailed route ran out of
       memory
     - -78.8 (estimate, not routed)
     - -18,938 (estimate)
     - +5.1 (estimate)
     - n/a
     - not routed
     - not routed
     - 481 cells changed
     - route-4.rst
   * - place-7 to grt-10
     - bf7f758
     - synthesis to global route from a clean build; pin edges between
       straps, nets cut at 50 um, own buffer per SRAM clock, critical
       nets first; global route overflowed
     - +64.8 / +33.5 / not reached
     - 0 / 0 / not reached
     - n/a / -1.4 / not reached
     - 18 after 100 iterations
     - n/a
     - 18,456.9 (tree)
     - 113,934 (tree)
     - route-5.rst
   * - grt-11
     - bf7f758, no critical nets
     - global route on cts-9's database
     - not reached
     - not reached
     - not reached
     - 18 after 100 iterations
     - n/a
     - n/a
     - n/a
     - route-5.rst
   * - grt-12
     - f0d2e8a settings on cts-9's database
     - global route with M6 at 0.10
     - -56.8 before repair, -13.6 after
     - -43.1
     - +8.8
     - 0 after 19 iterations
     - n/a
     - 18,905.3
     - 116,882
     - route-5.rst
   * - synth-8 to grt-13
     - f0d2e8a
     - synthesis to global route before repair, new RTL; stopped there to
       keep route-5's detailed route in memory
     - +65.3 / +32.3 / -66.5 before repair
     - 0 / 0 / -3,726
     - n/a / +4.6 / not reached
     - 0 after 16 iterations
     - n/a
     - 18,478.2 (tree)
     - 113,947 (tree)
     - route-5.rst
   * - route-5
     - f0d2e8a settings on grt-12's database
     - detailed route, stopped after its seventh iteration
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 77 router violations after iterations 5 and 6, all on M6 at the stack
       columns 1.4 um inside the checkpoint pair's pin edges
     - 18,905.3
     - 116,882
     - route-5.rst
   * - cts-10
     - 0a8ab8a with the tree-buffer move of 93e8789
     - clock tree on the stitched database of a clean build of 0a8ab8a
     - +37.8 (0a8ab8a's own tree: +40.2)
     - 0
     - +4.2
     - n/a
     - n/a
     - n/a
     - 113,598
     - route-6.rst
   * - synth-9 to grt-14
     - 234a081
     - synthesis to global route, channels deciding their own hits and
       misses, stacks off the pin edges
     - +66.3 / +30.6 / -20.0 (-127.9 before repair)
     - 0 / 0 / -961.8
     - n/a / +4.1 / +10.0
     - 0 after 13 iterations
     - n/a
     - 19,111.5
     - 118,079
     - route-6.rst
   * - route-6
     - 234a081
     - detailed route of grt-14, final stage without the ECO, sign-off
     - -36.7
     - -5,616.8
     - -2.2
     - 0
     - 2 router violations after iteration 25; DRC passes; LVS trace clean
     - 19,111.5
     - 118,079
     - route-6.rst
   * - eco-2
     - 580742e on route-6's database
     - ECO repair, then its detailed route; stopped in the first iteration
     - -9.1 on the estimate (-36.7 before)
     - not extracted
     - +5.1 on the estimate
     - n/a
     - 2,007,494 reported at 30% of the first iteration
     - n/a
     - n/a
     - route-6.rst
   * - grt-15
     - 0c5faa3 on route-6's synthesis
     - floorplan to global route: scan flop sizes, 6.5 um keep-out on the
       checkpoint pair
     - +72.0 / +57.4 / +0.7 (-65.4 before repair)
     - 0 / 0 / 0
     - n/a / +4.9 / +9.1
     - 0
     - n/a
     - 19,182.6
     - 118,669
     - grt-16.rst
   * - grt-16
     - 0c5faa3 with the RTL of 29e5ab2 (synth-10)
     - synthesis to global route: as grt-15, and each channel decides the
       arm
     - +75.0 / +45.4 / -13.3 (-72.2 before repair)
     - 0 / 0 / -375.9
     - n/a / +0.3 / +9.4
     - 0
     - n/a
     - 19,247.7
     - 118,975
     - grt-16.rst
   * - eco-3
     - 2ba9197 on route-6's database
     - ECO repair, crossing wires removed, detailed route in a session of
       its own; stopped at 30% of the first iteration
     - -0.3 on the estimate (-36.7 before)
     - -0.3 on the estimate
     - +5.1 on the estimate
     - n/a
     - 1,951,422 reported at 30% of the first iteration
     - n/a
     - n/a
     - eco-probe.rst
   * - grt-17
     - 81db632
     - synthesis to global route: the core reset last in the free-token
       search, scan flops at their size in global placement
     - +72.6 / +24.9 / -90.6 (-83.7 before repair)
     - 0 / 0 / -41,129.3
     - n/a / -4.3 / +10.0
     - 0
     - n/a
     - 19,394.3
     - 120,942
     - grt-18.rst
   * - grt-18
     - 78becbb
     - synthesis to global route: the five core reset and commit repairs
     - +42.2 / +35.6 / -43.6 (-36.7 before repair)
     - 0 / 0 / -9,824.1
     - n/a / +2.5 / +10.0
     - 0
     - n/a
     - 19,790.4
     - 124,131
     - grt-18.rst
   * - grt-19
     - 6fec9bc
     - synthesis to global route: as grt-18, and the discard queue written
       from a handoff register
     - +78.5 / +43.5 / -37.2 (-141.4 before repair)
     - 0 / 0 / -215.6
     - n/a / +3.1 / +10.0
     - 0
     - n/a
     - 19,815.6
     - 124,139
     - grt-18.rst
   * - route-7
     - 6fec9bc (grt-19's database)
     - detailed route of grt-19, converged after iteration 11
     - -36.3 (flow's extraction, before the ECO)
     - -1,859.7
     - -4.0
     - 0
     - 0 router violations
     - 19,815.6
     - 124,139
     - route-7.rst
   * - eco-4
     - 2ecbf20 on route-7's database
     - flavour-only ECO (413 swaps, no cell moved, every wire kept), final
       stage, GDS and sign-off
     - +10.0 (flow's extraction); sign-off passes setup at every corner
     - 0
     - -1.4 at FF in sign-off (2 endpoints; -0.1 on the flow's extraction)
     - 0
     - 0 router violations; DRC and LVS pass in sign-off
     - 19,815.6
     - 124,139
     - route-7.rst
   * - eco-5
     - 1806b9e on route-7's database
     - flavour ECO with input paths held to the port reference's offset
       (414 swaps)
     - +10.0 (flow's extraction)
     - 0
     - -0.1 (flow; u_undo_low wd_in[38], whose register was never tried)
     - 0
     - not routed again (no wire touched)
     - 19,815.6
     - 124,139
     - eco-6.rst
   * - eco-6
     - 892ecbe on route-7's database
     - flavour ECO (427 swaps), final stage, GDS and ``make signoff`` in one
       call
     - +10.0 (flow's extraction); sign-off passes setup at every corner
     - 0
     - +5.1 (flow); +2.0 at FF in sign-off
     - 0
     - 0 router violations; DRC passes in sign-off
     - 19,815.6
     - 124,139
     - eco-6.rst
   * - grt-20
     - 099cd0c on grt-19's placement and tree
     - global route: fanout limit 48 and a second slew pass with margins at
       global route, registers off trunk nets, slow clock gates to ICGx5
     - +78.5 / +43.5 / -201.7 (-156.8 before repair)
     - 0 / 0 / -80,894.1
     - n/a / +3.1 / +1.2
     - 0
     - n/a
     - 20,428.5
     - 127,307
     - grt-20.rst
   * - grt-21
     - b720309
     - placement to global route: fanout limit 48 at placement, the clock
       sink repair and a late slew pass without margins at global route
     - +58.2 / +37.0 / -50.1 (-102.0 before repair)
     - 0 / 0 / -902.7
     - n/a / +1.5 / +9.3
     - 0
     - n/a
     - 20,154.4
     - 125,638
     - grt-20.rst
   * - route-8
     - a00909f (b720309's flow) on grt-21's database
     - detailed routing
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations after iteration 5 (7,328 s, 47.1 GB)
     - 20,154.4
     - 125,638
     - route-8.rst
   * - eco-7
     - a00909f on route-8's database
     - flavour ECO (423 swaps), final stage, GDS and ``make signoff``
     - -22.6 (flow's extraction; -70.9 before the ECO); sign-off -22.6 at
       SS in func, 7 endpoints
     - -33.3
     - +2.3 (flow); +4.3 at FF in sign-off
     - 0
     - 0 router violations; DRC and LVS pass in sign-off
     - 20,154.4
     - 125,638
     - route-8.rst
   * - eco-8
     - 2dfb0c4 on route-8's database
     - flavour ECO with own setup, skew and clock slew swaps (440 swaps),
       final stage, GDS and a sign-off run
     - -1.6 (flow's extraction); sign-off's slack check -1.6 at SS, 2
       endpoints
     - -1.9
     - +2.3 (flow)
     - 0
     - no wire touched; DRC and LVS pass in sign-off
     - 20,154.4
     - 125,638
     - route-8.rst
   * - place-2
     - 73f9c70 (route-8's flow)
     - placement only, build folder from synthesis
     - +58.2 (grt-21's figure repeated)
     - 0
     - n/a
     - 0 (estimate)
     - n/a
     - n/a
     - n/a
     - route-9.rst
   * - grt-22
     - 3a32893
     - placement to global route, build folder from synthesis: fanout
       limit on the nets placement repair builds, clock gates split by
       reach, global-route repair budget 100
     - +73.6 / +41.1 / -42.7 (-200.2 before repair)
     - 0 / 0 / -783.7
     - n/a / +1.2 / +10.0
     - 0
     - n/a
     - 19,886.9
     - 124,437
     - route-9.rst
   * - route-9
     - 3a32893 on grt-22's database
     - detailed routing
     - n/a
     - n/a
     - n/a
     - 0
     - 0 router violations after iteration 5 (9,420 s, 46.7 GB)
     - 19,886.9
     - 124,437
     - route-9.rst
