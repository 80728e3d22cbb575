Turquino-RRU
============

Turquino-RRU is the translation-fault rollback-and-reissue unit of an
accelerator's PCIe endpoint. Every 64-byte DMA write passes its write gate while
its header is looked up in the endpoint's translation cache. A hit leaves for the
transaction layer with its translated header. A miss is dropped, a retry token
and a page request are issued, and the write's channel is told to rewind to its
last committed descriptor checkpoint and to reissue once the host answers. The
block is one flat level, `rru`, on ASAP7: 850 MHz, 48 channels, about 103,000
cells at synthesis and ten SRAMs, built with OpenROAD-flow-scripts for
synthesis and the project's own Tcl stages after it.

![routed block, route-9 before its ECO](runs/images/route-9.png)

Status
------

The block is **not signed off**. Its last sign-off run, on route-8 with
eco-7 (flow of commit b720309, runs/route-8.rst), ended with SIGNOFF FAIL
on setup (-22.6 ps on core_clk at SS, 7 of 53,087 endpoints) and clock
slew at TT (72.8 ps on 7 register clock pins). No `make signoff` has run
from a clean checkout on the current RTL and flow.

The current RTL is commit 6fec9bc (bench of 7669266). The current flow,
commits 3a32893 and 1a37c39 (which speeds up the ECO's setup pass), mends
route-8's causes before detailed routing: placement
limits fanout only on the nets that its own repair builds, the tree stage
splits a clock gate wherever one of its registers stands more than 20 um
from the gate, global route's repair has 100 moves, the ECO judges hold
between registers and from input ports by separate margins, and the
correlation times one netlist in both of its sessions. Its layout
(runs/route-9.rst, every stage at 3a32893), from synthesis up, called
stage by stage:

- grt-22: core_clk at SS +73.6 ps after placement (route-8: +58.2),
  +41.1 ps after the tree (+37.0) and -42.7 ps at global route on 63
  endpoints (-50.1 on 84), without overflow; the worst register clock
  pin on global route's estimate reads 71.2 ps at SS (route-8's global
  route: 88.7 ps).
- route-9: detailed routing converged with no violation after iteration
  5, in 9,420 s at a peak of 46.7 GB. An own timing run with sign-off's
  typical views and the flow's extraction reads no register clock pin
  over 60 ps at TT on the routed block before its ECO (worst 54.80 ps,
  route-8 with eco-7: 72.84 ps).
- eco-9: the ECO's first run on route-9 (commit 3a32893) was stopped in its setup
  pass, which spent two to three minutes a cell reading input paths;
  commit 1a37c39 reads them only where a swap leaves a cell under the
  port margin. Its run (eco-9) had, when this was written, taken core_clk
  at SS on the flow's extraction from -72.3 ps (254 endpoints) to -6.5 ps
  by the resizer's threshold swap, and its own setup pass had met
  free_token[3] (+5.1 ps) and three c_wdata endpoints by seven swaps; its
  skew and clock slew passes made no swap and its slew pass two; its hold
  pass was running, the final stage and the GDS had not run, and there is
  no final database yet.

Sign-off has not judged this layout, and no figure of it is signed off.

Layout records
--------------

Release 1.0 is commit e05b82d, whose `make signoff` run (route-4) is the
one full call from a clean checkout: it took the frozen RTL through every
stage, the GDS, the views and every check in 4 h 23 min on this machine
(15 cores, 48 GB), and ended with SIGNOFF FAIL. Every layout since has its
record in runs/, listed with its figures in runs/runs.rst: route-5 and
route-6 (macro grid stacks, the channel table's own hit and miss),
grt-16 and eco-probe (the ECO), grt-18 (the five core reset and commit
repairs), route-7 and eco-6 (the repaired RTL routed, the flavour ECO,
hold), grt-20 (slew and clock slew before detailed routing), route-8
(eco-7 and eco-8) and route-9 (this layout).

RTL freeze
----------

The RTL was frozen at commit 280396f. Its synthesized netlist has 95,811 cells
and 14,038.3 um2 of standard cells (15,859.5 um2 once every flop is counted at
its scan flop's size) and 7,393.6 um2 of macros (run synth-3). At 52%
utilization and 1.5 wide by 1 high this fixes the core at 259.524 x 172.260 um
and the die at 261.684 x 174.420 um, which designs/rru/floorplan.tcl now sets.
A later RTL change needs a reason from a report, a review or a failing test.
The changes made since:

- The comparison of the cts-3 netlist with the RTL failed because synthesis
  replaced registers that always load 1 by constants, so commit 88a2a74
  drives those page-request flags and the token record's valid bit as
  constants, and synthesis keeps the RTL's state encoding (95,477 cells,
  13,967.8 um2, run synth-4).
- Route-1's worst setup paths (-286.1 ps at sign-off) ran from the head
  response's channel through the 16-bit select and compare of its count into
  every channel's state. Commit 95dd902 decides hits and misses in
  rru_rewind from each channel's own count flags. The new module is proved
  equivalent to the frozen one (tests/rewind_equiv/run.sh), and the bench,
  coverage and mutants pass on it. Its netlist has 95,807 cells and
  13,976.8 um2 of cells, 9.0 um2 more than synth-4 (run synth-5).
- The comparison of route-2 with the RTL failed behind nine RTL registers
  that copied the rewind pipeline's miss_valid and miss_channel. Commit
  19ccbac removes the copies, and rru_control is proved equivalent to the one
  before (tests/ckpt_equiv/run.sh). Its netlist has 95,982 cells and
  13,988.6 um2 of cells (run synth-7).
- The comparison of route-4 with the RTL failed on 467 registers, because
  synthesis merged the rewind pipeline's miss_valid[1] into events[0], a
  register of rru_control that copied it in every cycle. Commit 9fdfc3d
  drives the miss bit of events from the pipeline's second stage, and
  rru_control is proved equivalent to the one before
  (tests/events_equiv/run.sh); bench, coverage and mutants pass on it.
- Route-4's worst setup path ran from the entry's channel through the
  48-to-1 select of its 16-bit count and the decrement into every channel's
  count. Commit 234a081 lets each channel compare its own epoch and
  decrement its own count. rru_rewind is proved equivalent to the frozen one
  (tests/rewind_equiv/run.sh), and bench, coverage and mutants pass on it.
  Its netlist has 96,827 cells and 14,136.0 um2 of cells (run synth-9).
- Route-6's failing setup endpoints at sign-off (612) were led by 297 in the
  channel table reached from the head count beat's channel through
  rru_ckpt's 48-to-1 selects of the channel state, its arm decision and the
  decision's broadcast to every channel (-35.3 ps). Commit 29e5ab2 lets each
  channel of rru_rewind decide the arm from its own state, which for the
  beat's channel equals the store's decision; rru_control is proved
  equivalent to the one before (tests/ckpt_equiv/run.sh, 660 s, its control
  unproven), and bench, coverage and mutants pass on it. Its netlist has
  97,412 cells and 14,214.8 um2 of cells (run synth-10).
- In grt-15 the core reset register ended the worst paths at global route
  (+0.7 ps) through the token search, as it ended route-6's at sign-off
  (-36.7 ps). The token record now selects by the core reset last, between
  the search over the running maps and a second search over the maps as a
  reset cycle leaves them. rru_tokens is proved equivalent to the one
  before, with every register cut, by tests/tokens_equiv/run.sh (5 s; its
  control, a full reset that leaves token 1 first, fails by a
  counterexample); tests/ckpt_equiv on rru_control ran past its 2,400 s
  limit and is not counted. Bench, coverage and mutants pass on it. It was
  laid out only through global route (grt-17).
- RTL simulation at 48 and 64 channels showed five faults against the
  interface (doc/design_review.rst, rows 40 to 44). Commit 78becbb repairs
  them in one change: an arm with no current count waits for the channel's
  last write to leave before it commits, the write and beat held at the
  ports across a core reset are discarded in the cycle of the last reset
  ABORT, a page request cut by a core reset after its first beat is
  completed with its token withheld, results are discarded for 26 cycles
  after a core reset, and ABORT cause 2 waits for an owed COMMIT of its
  channel. Each fault has a bench case that failed before the change, at 48
  and 64 channels, and passes after it. Its netlist has 102,539 cells and
  14,713.5 um2 of cells.
- Grt-17 ended its worst paths in rru_ckpt's discard queue, 38 levels from
  the commit sequencer's state through the channel pick into the enables of
  the queue's 64 entries. Commit 6fec9bc writes the queue a cycle later
  from a handoff register and bypasses an entry still in flight to the read.
  Bench (at 48 and 64 channels), coverage and mutants pass on it, and its
  netlist has 103,102 cells and 14,791.4 um2 of cells (grt-19), which
  fill 53.75% of the fixed core at the floorplan; the floorplan check's
  bound is now 55% (doc/plan.rst, Core area).

The testbench has been extended since the freeze. Since commit 78becbb its
twelve runs also run at 64 channels against a copy of the RTL
(tests/channels/run.sh, in `make ci`). Since commit 7669266 the protocol
run also checks that a count beat of 0 or a refused count beat leaves no
field staged for the next burst: channels 8 and 10 then arm fields 2 and 7
alone, and every other field of their W must keep its value.

Targets and results
-------------------

The current layout is route-9, grt-22's database routed at commit
3a32893, with its ECO (eco-9); the last sign-off run is route-8's with
eco-7.
The last column gives the best figure that an earlier run reached and
stated, with its run (records in runs/).

| Target | Specification | Current layout (grt-22, route-9, eco-9) | Sign-off of route-8 with eco-7 | Best earlier figure |
|---|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | placed +73.6 ps; after the tree +41.1 ps; global route -42.7 ps (63 endpoints); extracted -72.3 ps before the ECO (254 endpoints, TNS -4,485.8 ps); in eco-9, still running, the resizer's threshold swap reached -6.5 ps and the own setup pass met the worst endpoints it had reached; no final database | -22.6 ps at SS in func on 7 of 53,087 endpoints (TNS -33.3 ps); passes TT, FF and shift | sign-off passes setup at every corner in both modes (route-7 with eco-6) |
| Fabric clock | 1.0 GHz | global route +174.2 ps | extracted +168.4 ps | extracted +171.4 ps (route-7 with eco-6) |
| Register port clock | 100 MHz | global route +5,734.9 ps | extracted +5,753.0 ps | extracted +5,753.2 ps (route-7 with eco-6) |
| Hold | no negative slack at FF and SS | global route FF +10.0 ps | passes at SS, TT and FF in func and shift, FF +4.3 ps | the same (route-8 with eco-7) |
| Routing | zero router violations, no overflow | global route without overflow; 0 router violations after iteration 5 | 0 router violations after iteration 5; sign-off's routing check passes | the same (route-7, route-8) |
| DRC, LVS | no class of error beyond a stock block's; clean | not run | DRC passes (3 of 3); LVS passes (7 of 7) | the same (route-7, route-8) |
| Electrical | Liberty and SDC limits; clock slew at register pins 60 ps at TT | worst register clock slew on global route's estimate 71.2 ps at SS (route-8's global route: 88.7 ps); routed, before the ECO, own timing run at TT with sign-off's views: no register clock pin over 60 ps (worst 54.80 ps of 25,271); data-pin slew not judged | no pin over the slew limit at any corner; clock slew up to 72.8 ps at TT on 7 of 25,271 pins | clock slew 61.3 ps on 4 pins (route-6); no slew miss (route-8) |
| Stage guard bands | 75, 60, 50 and 0 ps | core_clk +73.6 ps placed, +41.1 ps after the tree, -42.7 ps at global route; sign-off not run | +58.2, +37.0, -50.1 and -22.6 ps | placed +78.5 ps (grt-19), tree +45.4 ps (grt-16), global route -20.0 ps (route-6, RTL before the repairs) and -37.2 ps (grt-19), sign-off met (route-7 with eco-6) |
| Correlation | 50 ps on the 500 worst endpoints, 10% per layer on M2 to M7 | not run | largest -53.6 ps, 3 endpoints beyond 50 ps; every layer within 10% | largest +45.6 ps, none beyond 50 ps, every layer within 10% (route-6) |
| IR drop | 3% per rail at 1.5 mW per SRAM | not run | VDD 0.99% (6.91 mV), VSS 1.42% (9.92 mV), static; power 82.99 mW | VDD 0.92% (route-4), VSS 1.42% (route-8) |
| SLVT share | at most 35% of instances | not measured (no final database) | 8.3% of logic cells (10,488) | 8.3% (route-8) |
| Sustained write rate | at least 54.0 GB/s | bench passes in sign-off at 7669266 | bench passes | 54.40 GB/s (bench, `+test=workload`, route-4) |
| Miss to REWIND | at most 8 core cycles | bench passes in sign-off at 7669266 | bench passes | 5 cycles (bench, `+test=miss_burst`, route-4) |
| Outline | 1.5 wide by 1 high, fixed at freeze | die 261.684 x 174.420 um, core 259.524 x 172.260 um; 61.0% of the rows at global route | 61.6% after the ECO | the same die and core |
| Cells | ceiling 96,000 at synthesis | 103,102 at synthesis (14,791.4 um2); 124,437 at global route (19,886.9 um2) | 125,638 placed and routed (20,154.4 um2) | 95,982 at synthesis (route-4, frozen RTL) |
| make signoff | within 5 h from a clean checkout | not run as one call; the stages took 17,084 s (4 h 45 min) from synthesis to the routed database; the ECO, the final stage, the GDS and sign-off not yet run on it | 5,568 s after `make gds` in grt-21's continued folder | 4 h 23 min (route-4, release 1.0) |

Status
------

Closed:

- The interface manual, the plan, the design review table, the integration
  notes and the correlation report (doc/).
- Two Murphi models of the rewind protocol and the commit pipeline (`make
  model`), with their findings in the interface manual.
- Full RTL with its reference model and twelve-run testbench. At commit
  7669266 (the current RTL and bench) sign-off's lock, design, bench,
  coverage (98.7% of lines, 97.8% of branches) and mutants (28 of 30, 19
  of 20 in control logic) pass, the twelve runs pass at 64 channels
  (tests/channels/run.sh), and sign-off's gate-level simulation passes all
  twelve runs on the synthesized netlist from three random starts and from
  all ones.
- The flow from a clean build to GDS: generated technology set-up,
  synthesis, floorplan, power grid, scan swap, placement, clock trees with
  split gates, global route with repair inside an incremental route and
  without overflow, detailed routing, the flavour ECO, fill, extraction
  read for each corner, GDS, and the hand-off views with their read-back
  (`make views`). Scan stitching into 16 chains, the scan shift of every
  chain, the four-state reset run, the floorplan check, the final checks
  and the correlation; each own check fails on its planted bad input
  (`make check-cases`, in CI).
- On route-8 with eco-7 (runs/route-8.rst), the last layout that a full
  sign-off run judged (SIGNOFF FAIL, see Open): detailed routing with no violation; no pin over the slew limit
  at any corner; hold at every corner in both modes (+4.3 ps at FF); and in
  sign-off lock, design, size, structure, bench, placement, crossings,
  equiv, coverage, grid, LVS, gate-level simulation (24 of 24), power
  (82.99 mW), DRC, mutants, macros, parasitics, corners, routing, IR drop
  (VDD 0.99%, VSS 1.42%), sdc, constrained, exceptions, goals and the
  comparison with the RTL; the views with their read-back, the scan shift
  of every chain, the four-state reset run, the floorplan check, the final
  checks (SLVT 8.3%) and the bad-input cases. runs/signoff.csv holds that
  run's 16 figures.

Open (each stands in signoff/pending with its figure and cause):

- Setup on core_clk at SS in the functional mode: sign-off of route-8
  with eco-7 reads -22.6 ps on 7 of 53,087 endpoints, the worst through
  the free-token search into free_token[2]. On the current layout (route-9) the flow's extraction reads -72.3 ps before the ECO (254
  endpoints); eco-9, still running when this was written, reached -6.5 ps
  by the resizer's threshold swap and met the worst endpoints it had
  reached by its own swaps;
  sign-off has not judged it.
- Clocks: sign-off of route-8 with eco-7 reads clock slew up to 72.8 ps at
  TT on 7 of 25,271 register clock pins (u_ckpt g_staging[5].field_value[1]
  34 um from its gate). On route-9 before its ECO an own timing run with
  sign-off's typical views reads no pin over 60 ps (worst 54.80 ps); the
  row stays until sign-off judges it.
- Stage gates: on the current layout core_clk reads +73.6 ps after
  placement against 75, +41.1 ps after the tree against 60 and -42.7 ps
  at global route against 50; fab_clk and reg_clk pass them.
  Route-6's global-route figure (-20.0 ps, before the RTL repairs) has not
  been reached again.
- Correlation: on route-8 global route, read before the ECO, differed from
  the extraction after it by up to -53.6 ps (3 endpoints beyond 50 ps),
  every layer within 10%. The check now gives the global-route session the
  routed block's flavours; it has not run on route-9.
- `make signoff` has not run as one call from a clean checkout on this
  RTL and flow, and the stages are slower than the five-hour target:
  17,084 s (4 h 45 min) from synthesis to route-9's routed database
  (Known weaknesses).

Known weaknesses
----------------

- A restore waits behind the restores and commits of other channels, so
  during a burst of misses a CKPT read of W can return the value before the
  restore for more than 64 cycles after the miss.
- Mutants survive the bench. The draw changes with the RTL: in the draw of
  commit 7669266 (sign-off's mutants check, 28 of 30 and 19 of 20 caught)
  the survivors are 4, 26 and 102. Mutant 4 holds bit 39 of the reset-cycle
  token map (outstanding_reset) at 0. That map only gives the token loaded
  while the core reset is held, which is replaced at the first edge after
  it, and no token can be allocated before the 26-cycle window has ended, so
  by reasoning (not proved) no port changes. Mutants 26 and 102 edit u_gate's
  departure queue (wait_channel), as 25 and 94 of the frozen RTL's draw did:
  those change dep_channel only while dep_commit is low, every reader of
  dep_channel in rru is gated by dep_valid and dep_commit, and
  `tests/mutants/run.sh` (SymbiYosys k-induction from a start with every
  flop at zero, 48 channels) proves that no port of rru changes for 25 and
  94, and that 97 and 107 of that draw change no output of rru_tokens. The
  proofs treat the clock gates as enables and do not cover other power-up
  values. The departure queue serves no function at rru level.
- The discard queue's handoff (commit 6fec9bc) has no proof.
  tests/discard_equiv compares rru_control with the one of 78becbb, the
  queue's registers kept out of the name match, and its two-step induction
  leaves the 8 bits of discard_entry unproven, because the queue's contents
  are free in the induction. The change stands on the bench at 48 and 64
  channels.
- The pipeline's Murphi model still writes C at an arm that finds no current
  count (doc/models.rst). It has not been brought up to commit 78becbb, nor
  run since.
- The equivalence proof of the new rru_rewind lets the frozen module's
  unknowns (a channel index of 48 or more) take any value, and its control
  fails by running past its 600 s limit rather than by a counterexample.
- The flow sets no timing from the scan_en port, which neither sign-off mode
  times, so the scan enable tree is sized for slew only. The flow's check of
  check_setup drops the SE pins. Its copy in the synthesis report
  (flow/synth/report.tcl) has no bad-input case of its own.
- The placement estimate misses global route's long wires: the worst 200
  endpoints lose 262 ps of data-path delay from the estimate to global route
  on the same netlist, and the clock moves by 3 to 5 ps (runs/route-4.rst).
  In grt-22 core_clk at SS reads +41.1 ps after the tree and -200.2 ps at
  global route before its repair, which ends at -42.7 ps.
- Register clock pins of core_clk spread over 104 ps after the tree (359.0 to
  463.2 ps at SS), and the tree costs 320.7 ps of setup before its repair.
- Detailed routing ends at iteration 25 of the router's 64, because route-3's
  count did not change from iteration 21 to 53. In route-4 the last
  iteration raised the count from 3 to 10. The router prints a start line
  only for some iterations, so the stage's iteration table numbers the
  others on from the last, in parentheses. Route-7's router
  converged with no violation after iteration 11.
- Route-5's placement cut nets at 50 um with 6,503 buffers, and the block
  needed M6's global-route reserve lowered from 0.15 to 0.10 to route
  without overflow over the checkpoint pair.
- The flow is slower than the five-hour target. On the current RTL and
  flow (grt-22, route-9) synthesis took 403 s, the floorplan and power
  grid 168 s, placement 521 s global and about 600 s detailed with
  repair, stitching 69 s, the tree 1,480 s, global route 4,423 s and
  detailed routing 9,420 s: 17,084 s (4 h 45 min) to the routed
  database. The ECO, the final stage with the GDS and sign-off have not yet run
  on it; on route-8 they took 1,478 s, 306 s and 5,568 s (`make signoff`
  after the GDS).
- The ECO can only swap threshold flavours. A slew miss whose driver is
  already SLVT, or a hold miss on a path whose cells are all RVT, stays,
  as the slew misses of eco-6 did. Of the clock tree it swaps only the
  driver of a failing capturing register's leaf (to a slower flavour) and
  gates over the clock slew limit (to a faster one), each where every
  register on the net keeps its margins; a clock pin whose wire sets its
  slew, as field_value[1]'s in route-8, stays.
- In route-7, placement repair left three buffers driving 61 to 103
  inputs, whose slew global route estimated at 55 to 72% of sign-off's, so
  its slew margin of 20% did not hold for them. Placement now splits the
  nets of more than 48 loads that its own repair builds (2 in grt-22), and
  holds the 522 synthesized nets of more loads as they are, as route-7's
  flow did; the estimate's error on large nets stays.
- In one OpenROAD session, a cell swap or pin move made after the first
  estimate of parasitics stops every later repair command (EST-0104), even
  after the estimate is made again. Global route therefore moves registers
  before its first route and sizes clock gates after its last repair, so
  its own timing and hold repair do not see the larger gates; the ECO on
  the routed database does.
- Each ECO repair round reads the extracted parasitics of both corners
  again, and eco-8's repair session took 1,917 s beside a sign-off run;
  the swaps after the resizer's setup repair check each candidate with a
  full slew report.
- The ECO's setup pass keeps a swap whose cell keeps the port margin on
  every path through it. Only where it does not are the worst path from
  an input port (held to the port margin) and the worst path of any kind
  (held to the ECO's hold margin where it is lower than the first) read
  apart, since that search takes minutes a cell; a path between
  registers that is not the cell's worst is not looked at on its own. Own timing runs that read the
  SDC before the parasitics choose another reference register for the
  port budgets than sign-off does, and read input hold up to 6.3 ps worse
  (runs/route-8.rst); they were used for setup and slew only.
- The flow's timer, after a swap, read an input port's net 15 ps short
  until the parasitics were estimated again (probe on grt-19). The ECO
  reads the extracted parasitics again at each round, but the setup
  repair's own passes run on the incremental figures.
- Synthesis of commit 234a081 gives 96,827 cells, above the planned ceiling
  of 96,000 by the flow's count, because every channel now holds its own
  decrement. Sign-off's size check passes on it.

Tools
-----

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
KLayout, Icarus Verilog 13, the ASAP7 kit (`$PDK_ROOT/asap7`), Debian's xvfb
(`xvfb-run`, for the layout pictures of `make signoff`) and, for `make model`
only, Rumur (Debian package `rumur`).

Commands
--------

| Command | What it does |
|---|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the bench at 64 channels, the flow through global placement, `signoff run --early` on the placed database, the floorplan check and the own checks' bad inputs |
| `make signoff` | the flow to GDS, then `signoff run` (eight jobs) beside the views and the project's own checks; fails if any of them fails |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, with pictures and timing reports in build/rru/reports/ |
| `make stitch cts grt route final gds` | the back-end stages |
| `make eco` | setup, skew, clock slew, slew and hold repair of the routed database by threshold-flavour swaps only: `make eco_repair` chooses them against the extracted wires (5_3_eco_repair), and a session of its own puts them onto the routed database with every wire kept (5_3_eco), which the final stage reads; `FINAL_SOURCE=5_route` leaves it out. The ECO that moved cells, with its detailed route, is kept in flow/retired/ as it ran at commit 2ba9197, and no target calls it |
| `make picture PICTURE_STAGE=6_final` | the layout picture of one stage's database (runs/images/route-8.png) |
| `make views` | the hand-off views of the final database and their read-back (see doc/integration.rst) |
| `make stage-gates final-checks correlation check-cases` | the project's own checks of the routed block, and their bad inputs |
| `make fit-rc` | the layer RC fit to OpenRCX on the final database (flow/tech/layer_rc_fit.csv) |
| `make estimate-compare clock-latency` | where setup goes between the placement estimate and global route, and the clock arrival at every register |
| `tests/channels/run.sh` | the twelve bench runs at 64 channels, on a copy of the RTL (in `make ci`) |
| `tests/rewind_equiv/run.sh`, `tests/ckpt_equiv/run.sh`, `tests/events_equiv/run.sh`, `tests/tokens_equiv/run.sh`, `tests/discard_equiv/run.sh` | equivalence of each changed module, at the commit that made the change, with the one before, and their controls (outside CI) |
| `tests/four_state/run.sh`, `make scan-shift` | the four-state reset run and the scan shift simulation |
| `make model` | both Murphi models (outside CI) |

`build/` holds every output and is never committed.
