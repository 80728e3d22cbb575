Turquino-RRU
============

Turquino-RRU is the translation-fault rollback-and-reissue unit of an
accelerator's PCIe endpoint. Every 64-byte DMA write passes its write gate while
its header is looked up in the endpoint's translation cache. A hit leaves for the
transaction layer with its translated header. A miss is dropped, a retry token
and a page request are issued, and the write's channel is told to rewind to its
last committed descriptor checkpoint and to reissue once the host answers. The
block is one flat level, `rru`, on ASAP7: 850 MHz, 48 channels, about 95,000
cells and ten SRAMs, built with OpenROAD-flow-scripts for synthesis and the
project's own Tcl stages after it.

![routed block, route-8 with eco-7](runs/images/route-8.png)

The block is **not signed off**. The current RTL (commit 6fec9bc, with the
five core reset and commit repairs of 78becbb and the discard queue's
handoff) has been laid out by the flow of commit b720309 from global
placement to global route (grt-21, runs/grt-20.rst), routed in run
route-8, repaired by that flow's ECO (eco-7) and judged by the sign-off
command in `make signoff` at commit a00909f, whose flow is b720309's
(runs/route-8.rst); this README's status comes from that run unless a row
says otherwise. `make gds` and then `make signoff` continued grt-21's
build folder, so the run was not one call from a clean checkout.

Route-8 routed with no violation, and the ECO swaps cells only between
threshold flavours, so every wire stays as the router left it. Sign-off
passes slew at every corner (eco-6: 31 pins over the limit at SS), hold
at every corner in both modes (+4.3 ps at FF), LVS, DRC, gate-level
simulation, the comparison with the RTL, power, IR drop, routing and the
timing audit (sdc, constrained, exceptions). Two limits are missed: setup
on core_clk at SS in the functional mode, -22.6 ps on 7 of 53,087
endpoints, and the 60 ps clock slew at TT on 7 register clock pins (worst
72.8 ps). Sign-off ended with SIGNOFF FAIL; the slew row of
signoff/pending, under which nothing fails any more, is removed, and what
stays open is listed under Open.

Commit 2dfb0c4 gives the ECO its own setup, skew and clock slew swaps
after the resizer's (eco-8). On route-8's routed database, in a folder of
its own, sign-off's slack check reads -1.6 ps at SS on 2 endpoints, and an
its clocks check reads one register clock pin over 60 ps at TT: u_ckpt
g_staging[5].field_value[1] at 69.65 ps, a register 34 um from its clock
gate, which no flavour swap mends. Every other check of that sign-off run
passed except the slew row of signoff/pending that it reports stale; its
routing check had not finished when this was written.

Release 1.0 is commit e05b82d, whose `make signoff` run (route-4) is the
one full call from a clean checkout: it took the frozen RTL through every
stage, the GDS, the views and every check in 4 h 23 min on this machine
(15 cores, 48 GB), and ended with SIGNOFF FAIL. The passes below record
the work from there to route-8.

Since release 1.0
-----------------

The fifth pass (runs/route-5.rst) works on route-4's causes. Every macro
pair now stands with its pin edges midway between two M9 straps, each SRAM
clock pin has its own buffer on its leaf, gates are sized for fewer
registers, placement and global-route repair cut nets at 50 um, M6 keeps
back 0.10 of its tracks at global route, and every extraction of the flow
carries the via resistance that sign-off's has. On the same frozen RTL
(commit bf7f758 with the settings of f0d2e8a) placement reached +64.8 ps,
the tree +33.5 ps and global route -13.6 ps on core_clk at SS (route-4:
+66.8, +0.3 and -122.4 ps), without overflow. Its detailed route (route-5) had 77 violations after
iterations 5 and 6, where route-4 had 6 after iteration 4, all on M6 at the
macro grid's stacks on the M9 straps nearest the checkpoint pair's pin
edges: moving the edges off the straps was not enough, and the stacks
nearest each pin edge must go. The comparison
with the RTL failed behind one register that synthesis merged into a copy
of it; commit 9fdfc3d removes the copy and passes bench, coverage, mutants
and its equivalence proof, and its netlist has been taken through global
route (grt-13) but not yet routed or signed off.

The sixth pass (runs/route-6.rst) removes the macro grid's supply stacks
within 3 um of every macro pin edge (commit 0a8ab8a) and lets each channel
of the channel table decide its own hit and miss (commit 234a081). Its
build folder started empty at 234a081 and ran to the routed block
(route-6), whose detailed route ended with 2 violations, M6 spacing to the
stacks of the next strap 5.4 um inside u_committed's pin edge. The ECO
stage (eco-2) repaired setup from -36.7 to -9.1 ps on its estimate, but its
detailed route reported two million violations in its first iteration and
grew past the machine's memory, so it was stopped. The final stage then read
the routed database without the ECO (`make signoff FINAL_SOURCE=5_route`
in the same folder). On that block sign-off finds the comparison with the
RTL and the LVS trace clean, so their rows of signoff/pending are removed;
setup is -36.7 ps on core_clk at SS (612 endpoints), hold -2.2 ps on one
macro write-data pin at FF, and 98 pins exceed the 320 ps slew limit at SS
(worst 414.7 ps). Port skew passes, clock slew misses on 4 register clock
pins by at most 1.3 ps, and IR drop is 1.00% on VDD and 1.13% on VSS. The
routing check and the last few sign-off checks had not finished when these
figures were taken, so route-6 has no verdict.
This is a measurement run, not a release: every stage of that
block read commit 234a081, but the ECO was left out and the run was not one
call from a clean checkout. Commit 93e8789
(tree buffers moved toward loads across a macro, for the port skew) came
after it and has run only through the clock tree (cts-10).

The seventh pass (runs/grt-16.rst, runs/eco-probe.rst) works on route-6's
failing paths and on the ECO. An STA of route-6's final database puts 297
of its 612 failing endpoints behind the head count beat's channel and its
48-to-1 selects in rru_ckpt, and the worst one behind the core reset's
fanout into the token search. The repair steps may now size the scan flops
(commit 0c5faa3), which were all x1 cells of the primary flavour, and the
stack keep-out on the checkpoint pair is 6.5 um. With the tree-buffer move,
grt-15 (0c5faa3) reached +72.0 ps after placement, +57.4 ps after the tree
and +0.7 ps at global route after repair (-65.4 ps before), on route-6's
netlist; route-6 had +66.3, +30.6 and -20.0 ps. Commit 29e5ab2 lets each
channel decide the arm from its own state: grt-16 reached +75.0 ps after
placement and +45.4 ps after the tree, and at global route it failed 47
endpoints before repair (TNS -1.1 ns, against 872 and -16.6 ns in grt-15),
but repair left -13.3 ps on the next group, from the COMMIT slot's channel
into the discard queue. Commit 9eac367 moves the core reset to the last
select of the free-token search, proved equivalent but not yet laid out.
Neither run has been routed. The ECO stage now takes
the wires off nets that cross a changed cell and routes in a session of its
own; on route-6's database (eco-3) its repair reached -0.3 ps on its
estimate, but its router again counted about two million violations at 30%
of its first iteration and was stopped at the machine's memory, so the ECO
is still unmet.

The eighth pass (runs/grt-18.rst) repairs five faults that RTL simulation
showed at 48 and 64 channels (commit 78becbb; doc/design_review.rst, rows
40 to 44) and takes the RTL through global route three times, each build
started empty. Grt-17 (81db632, before the repairs) ended at -90.6 ps on
core_clk at SS after repair, every worst path ending in rru_ckpt's discard
queue. Grt-18 (78becbb) ended at -43.6 ps on 684 endpoints, 508 of them on
the same queue. Commit 6fec9bc writes the queue from a handoff register a
cycle later, and grt-19 (6fec9bc, the current RTL) reached +78.5 ps after
placement, +43.5 ps after the tree and -37.2 ps at global route on 38
endpoints (TNS -215.6 ps), without overflow. Its worst paths now run
through the free-token search. None of the three has been routed, so the
repairs have not yet been laid out to a signed-off block.

The ninth pass (runs/route-7.rst) routes grt-19's database and replaces
the ECO. Detailed routing (route-7) converged after iteration 11 with no
violation, in 9,144 s at a peak of 47.1 GB. Since no ECO that moved cells
could be routed on this block (eco-2, eco-3), the ECO now swaps cells only
between their LVT, RVT and SLVT twins, which share outline and pin shapes
(commits 3962e62 and 2ecbf20): the resizer's threshold swap for setup, a
faster driver for each slew miss and slower cells on failing hold paths.
The repair session's timing updates take the swapped nets' wires off in
the global router, so a session of its own puts the chosen masters onto the
routed database and fails if any net has fewer wires (eco-4: 413 swaps,
0 nets without wires). The repair database used came from a run of the
stage whose script still ended the incremental route; the committed script,
run again on the same database in a folder of its own, chose the same
master for all 130,686 instances. `make eco_repair`'s content hash was not
written in the build folder, so `make signoff` would have run it again, and
the signoff target's commands were run by hand (`make -o eco_repair gds`,
then the target's body). The old ECO and its detailed route are kept in
flow/retired/ as they ran at commit 2ba9197.

The tenth pass (runs/eco-6.rst) closes hold and runs `make signoff` as one
call on route-7's database. Route-7's hold miss came from the flow reading
input paths 7.7 ps better than sign-off: with both corners in one session,
the SDC's port budgets take a reference register clocked 9.4 ps after the
fast corner's mean, where sign-off, one corner a session, takes one at the
mean. The ECO now holds input paths to its hold margin plus that measured
offset, checks a hold swap's setup at every pin of the cell, and maps the
timer's instances and nets to the database by object, not by name, which
had left every register with a bus index out of its hold repair (commits
1806b9e, 02940cf, 892ecbe). Eco-6 made 427 swaps (34 for hold, 13 of them
registers), with 0 nets without wires and the flow's FF hold at +5.1 ps.
`make signoff` then ran the final stage, the GDS, the views, sign-off and
every own check in 6,751 s; eco_repair's content hash is written, and
signoff/rru.toml doubles the tools' time-outs (patience 2), after which
the timing audit at SS finished and passed. Sign-off passes hold at every
corner (+2.0 ps at FF) and judges clock slew again: 73.5 ps at TT on the
clock pin of tc_drain_ack's register, which hangs on a trunk net.

The eleventh pass (runs/grt-20.rst) takes eco-6's two missed limits into
the stages before detailed routing, judged at global route. An own timing
run of eco-6's database with sign-off's typical views and the flow's
extraction gave sign-off's figures exactly (35 slew misses, 73.487 ps of
clock slew at TT). 87 of the 90 slew misses at any corner are loads of
three nets of 61 to 103 loads built by placement repair, whose slew global
route estimated at 55 to 72% of sign-off's. Placement repair now splits
nets of more than 48 loads, ahead of every timing repair; global route
moves registers off trunk nets of the tree before its first route (only
tc_drain_ack's), sizes gates whose registers read over 60 ps to ICGx5
after its last repair command (8 gates), and repairs pins still over the
slew limit after hold repair. The same fanout limit at global route
(grt-20) and a late slew pass with the first pass's margins cost 64 to
165 ps of setup there, and were dropped. Grt-21, the current flow from placement to
global route, ended at -50.1 ps on core_clk at SS (route-7's global route:
-37.2 ps) with no pin over the slew limit on the estimate (route-7: 16)
and no overflow; placement now misses its 75 ps gate at +58.2 ps, and one
sized gate's leaf still reads 88.7 ps of clock slew on the estimate. It has
not been routed.

The twelfth pass (runs/route-8.rst) routes grt-21 and signs it off.
Detailed routing (route-8) converged after iteration 5 with no violation,
in 7,328 s at a peak of 47.1 GB. The ECO (eco-7) started from -70.9 ps on
core_clk at SS (route-7: -36.3 ps), and the resizer's threshold swap
stopped at -22.6 ps on the free-token search, whose capturing register is
clocked 63 ps before its launching one. Sign-off passes slew at every
corner and hold, and misses setup (7 endpoints) and clock slew at TT (7
pins, 72.8 ps at g_staging[5].field_value[1]). Own timing runs with
sign-off's views and the flow's extraction gave sign-off's setup and clock
slew to 0.01 ps. Commit 2dfb0c4 adds the ECO's own swaps: failing paths'
cells and capturing registers to a faster flavour, the capturing leaf's
driver to a slower one, and slow clock gates to a faster one, each where
the other registers keep their margins. On route-8's database (eco-8) they
reached -1.6 ps on 2 endpoints and one clock pin over the limit (69.65
ps) in sign-off.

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

| Target | Specification | Measured (route-4) | route-7 with eco-6 (6fec9bc routed, ECO at 892ecbe) | route-8 with eco-7 (b720309's flow; make signoff at a00909f) |
|---|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | placed +66.8 ps; after the tree +0.3 ps; global route -122.4 ps; extracted -140.2 ps, 1,969 endpoints, TNS -68.2 ns; sign-off -140.2 ps on 1,969 of 52,399 endpoints (shift +969.7 ps) | placed +78.5 ps; after the tree +43.5 ps; global route -37.2 ps; extracted -36.3 ps before the ECO and +10.0 ps after it; sign-off passes setup at SS, TT and FF in func and shift | placed +58.2 ps; after the tree +37.0 ps; global route -50.1 ps; extracted -70.9 ps before the ECO and -22.6 ps after it; sign-off -22.6 ps at SS in func on 7 of 53,087 endpoints (TNS -33.3 ps), passes TT, FF and shift; eco-8 (ECO of 2dfb0c4 on the same routed database): sign-off -1.6 ps at SS on 2 endpoints |
| Fabric clock | 1.0 GHz | extracted +153.9 ps | extracted +171.4 ps | extracted +168.4 ps |
| Register port clock | 100 MHz | extracted +5,721.2 ps | extracted +5,753.2 ps | extracted +5,753.0 ps |
| Hold | no negative slack at FF and SS | extracted: FF core_clk -6.1 ps, fab_clk +10.4 ps, reg_clk +9.9 ps; SS +15.6 ps | sign-off passes at SS, TT and FF in func and shift: FF +2.0 ps (tc_drain_req into u_gate.u_drain.request); flow's extraction FF core_clk +5.1 ps, fab_clk +11.5 ps, reg_clk +13.7 ps; SS +21.6 ps | sign-off passes at SS, TT and FF in func and shift: FF +4.3 ps; flow's extraction FF core_clk +2.3 ps, fab_clk +11.0 ps, reg_clk +14.6 ps; SS +21.6 ps |
| Routing | zero router violations, no overflow | global route without overflow; 10 router violations after iteration 25 (3 after iteration 24), all at one macro pin edge | global route without overflow; 0 router violations after iteration 11; sign-off's routing check passes | global route without overflow; 0 router violations after iteration 5; sign-off's routing check passes |
| DRC, LVS | no class of error beyond a stock block's; clean | DRC: no marker outside the 16 rules that stock blocks break (45,362 markers there, 98 of 486 windows read); LVS (trace of metal and vias to the cells' pins, the kit has no deck): 3 shorts, at the router violations | DRC passes (3 of 3); LVS passes (7 of 7) | DRC passes (3 of 3); LVS passes (7 of 7) |
| Electrical | Liberty and SDC limits; clock slew at register pins 60 ps at TT | slew over 320 ps on 327 pins at SS (worst 560.8 ps), no capacitance miss; clock slew up to 121.2 ps at TT on 61 of 24,966 register clock pins; port skew 90.7 ps against 58.8 ps on 32 port registers | slew over 320 ps on 31 pins at SS (worst 383.5 ps at wire41492/A), 35 at TT, 88 at FF; no capacitance miss; clock slew up to 73.5 ps at TT on 4 of 25,271 register clock pins; port skew passes | no pin over the slew limit at any corner; no capacitance miss; clock slew up to 72.8 ps at TT on 7 of 25,271 register clock pins (eco-8 in sign-off: 1 pin, 69.65 ps); port skew passes |
| Stage guard bands | 75, 60, 50 and 0 ps | core_clk +66.8, +0.3, -122.4 and -140.2 ps: all four missed; fab_clk and reg_clk meet all four | core_clk +78.5, +43.5, -37.2 and +10.0 ps: tree and global route missed | core_clk +58.2, +37.0, -50.1 and -22.6 ps: all four missed |
| Correlation | 50 ps on the 500 worst endpoints, 10% per layer on M2 to M7 | global route +22.2 ps above extraction on average (deviation 11.7 ps), largest +49.8 ps, none beyond 50 ps; capacitance from -3.2% (M6) to +7.6% (M2) | global route (before the ECO) 7.2 ps below extraction (after it) on average, deviation 16.6 ps, largest +53.3 ps, 8 endpoints beyond 50 ps; capacitance -6.2% (M6) to +10.2% (M7, over its 10%) | global route (before the ECO) 11.7 ps below extraction (after it) on average, deviation 17.4 ps, largest -53.6 ps, 3 endpoints beyond 50 ps; capacitance -6.3% (M6) to +5.2% (M7) |
| IR drop | 3% per rail at 1.5 mW per SRAM | VDD 0.92% (6.45 mV), VSS 1.50% (10.5 mV) at 79.3 mW on the workload (TT), static, from the 108 M9 pin shapes of each rail | VDD 0.99% (6.91 mV), VSS 1.43% (9.98 mV), static | VDD 0.99% (6.91 mV), VSS 1.42% (9.92 mV), static; power 82.99 mW |
| SLVT share | at most 35% of instances | 8.4% of logic cells (9,181) | 8.6% of logic cells (10,614) | 8.3% of logic cells (10,488) |
| Sustained write rate | at least 54.0 GB/s | 54.40 GB/s (bench, `+test=workload`) | bench passes (sign-off's bench check) | bench passes (sign-off's bench check) |
| Miss to REWIND | at most 8 core cycles | 5 cycles (bench, `+test=miss_burst`) | bench passes (sign-off's bench check) | bench passes (sign-off's bench check) |
| Outline | 1.5 wide by 1 high, fixed at freeze | die 261.684 x 174.420 um, core 259.524 x 172.260 um, 51.9% at the floorplan, 56.2% of the rows after global route | same die and core, 53.75% at the floorplan, 60.9% after the ECO | same die and core, 53.75% at the floorplan, 61.6% after the ECO |
| Cells | ceiling 96,000 at synthesis | 95,982 at synthesis (13,988.6 um2); 108,807 placed and routed with buffers, tree and hold cells | 103,102 at synthesis (14,791.4 um2); 124,139 placed and routed (19,815.6 um2) | 103,102 at synthesis (14,791.4 um2); 125,638 placed and routed (20,154.4 um2) |
| make signoff | within 5 h from a clean checkout | 4 h 23 min (see above) | 6,751 s for `make signoff` after `make eco` in grt-19's continued folder, not from a clean checkout (see the tenth pass) | 5,568 s for `make signoff` after `make gds` in grt-21's continued folder; the stages' own times add up to 6 h 3 min, not from a clean checkout |

Status
------

Closed, each from route-4 unless stated:

- The interface manual, the plan, the design review table, the integration
  notes and the correlation report (doc/).
- Two Murphi models of the rewind protocol and the commit pipeline (`make
  model`), with their findings in the interface manual.
- Full RTL, frozen with its two changes and the removal of the rewind
  pipeline's duplicate registers (proved equivalent by tests/ckpt_equiv), the
  reference model and the twelve-run testbench. Bench (54.4 GB/s, 5 cycles
  from miss to REWIND), coverage (98.6% of lines, 97.7% of branches), mutants
  (29 of 30, 18 of 20 in control logic), gate-level simulation (24 of 24),
  equivalence with the synthesized netlist, crossings, structure, size,
  placement, grid, power (79.3 mW on the workload), IR drop, parasitics,
  corners, macros, exceptions, constrained, sdc and the outline's goals
  pass in sign-off.
- The flow from a clean build to GDS in one call: generated technology
  set-up, synthesis, floorplan, power grid, scan swap, placement, clock
  trees with split gates, global route with repair inside an incremental
  route and without overflow, detailed routing, fill, extraction read for
  each corner, GDS, and the hand-off views with their read-back (`make
  views`, 521 s). Stage times and peak memory are in runs/route-4.rst.
- Scan stitching into 16 chains and the scan shift simulation of every chain,
  the four-state reset run, the floorplan check, the final checks (SLVT 8.4%
  of logic cells) and the correlation (none of the 500 worst endpoints beyond
  50 ps, every layer within 10%). Each own check fails on its planted bad
  input (`make check-cases`, in CI).
- runs/signoff.csv, written by `signoff run --record` in route-8 with
  eco-7 (16 figures; power 82.99 mW, setup -22.6 ps, hold +4.3 ps).
- In route-6: the comparison of the netlist with the RTL and the LVS trace
  of the GDS (clean, so their rows of signoff/pending are removed), DRC,
  gate-level simulation, the scan shift of every chain, the final checks
  (SLVT 9.0%), the correlation and the views with their read-back (524 s).

- At commit 7669266 (the current RTL and bench), sign-off's lock, design,
  bench, coverage (98.7% of lines, 97.8% of branches) and mutants (28 of
  30, 19 of 20 in control logic) pass, and the twelve runs pass at 64
  channels (tests/channels/run.sh). Sign-off's gate-level simulation of
  that bench passes all twelve runs on the synthesized netlist from three
  random starts and from all ones; the routed netlist has not been
  simulated with it, since no layout was rebuilt at that commit, so the
  gate-level simulation of route-8 above stands for the bench before it.

- In route-7 with eco-6 (runs/route-7.rst, runs/eco-6.rst), on the
  current RTL: detailed routing with no violation; setup and hold on every
  clock at every corner and in both modes (+10.0 ps setup on core_clk at
  SS on the flow's extraction, hold +2.0 ps at FF in sign-off); and in
  sign-off lock, design, size, structure, bench, placement, crossings,
  equiv, coverage, grid, LVS, gate-level simulation (24 of 24), power,
  DRC, mutants, macros, parasitics, corners, routing, IR drop (VDD 0.99%,
  VSS 1.43%), sdc, constrained, exceptions, goals and the comparison with
  the RTL. The views with their read-back, the scan shift of every chain,
  the four-state reset run, the floorplan check, the final checks (SLVT
  8.6%) and the bad-input cases pass. The hold row of signoff/pending is
  removed.

- In route-8 with eco-7 (runs/route-8.rst), on the current RTL and the
  flow of commit b720309: detailed routing with no violation; no pin over
  the slew limit at any corner in either mode, so the slew row of
  signoff/pending is removed; hold at every corner in both modes (+4.3 ps
  at FF); and in sign-off lock, design, size, structure, bench, placement,
  crossings, equiv, coverage, grid, LVS, gate-level simulation (24 of 24),
  power (82.99 mW), DRC, mutants, macros, parasitics, corners, routing, IR
  drop (VDD 0.99%, VSS 1.42%), sdc, constrained, exceptions, goals and the
  comparison with the RTL. The views with their read-back, the scan shift
  of every chain, the four-state reset run, the floorplan check, the final
  checks (SLVT 8.3%) and the bad-input cases pass.

Open (each stands in signoff/pending with its figure and cause, from
route-8 with eco-7):

- Setup: -22.6 ps on core_clk at SS in the functional mode, on 7 of
  53,087 endpoints, the worst through the free-token search into
  free_token[2], whose capturing register is clocked 63 ps before its
  launching one. The ECO of commit 2dfb0c4 (eco-8) reaches -1.6 ps on 2
  endpoints on route-8's database in sign-off's slack check.
- Clocks: clock slew up to 72.8 ps at TT against 60 ps on 7 of 25,271
  register clock pins, behind two ICGx5 gates. Eco-8 gives six gates a
  faster flavour and leaves one pin over the limit in sign-off,
  u_ckpt g_staging[5].field_value[1] at 69.65 ps, a register 34 um from its
  gate: it must move toward the gate, or the gate be split, before
  detailed routing.
- Stage gates: core_clk misses all four, +58.2 ps placed against 75,
  +37.0 ps after the tree against 60, -50.1 ps at global route against 50
  and -22.6 ps at sign-off against 0.
- Correlation: global route, read before the ECO, against the extraction
  after it differs by up to -53.6 ps (3 endpoints beyond 50 ps); every
  layer's capacitance is within 10%. The 423 swaps lie between the two,
  and their share of the difference was not measured.
- `make signoff` has not run as one call from a clean checkout on this RTL
  and flow: global route and the stages before it ran in grt-21, and
  `make gds` before `make signoff` continued that folder, so no one run
  measures the five-hour target; the stages' own times add up to 6 h 3 min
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
- Route-6's stages from synthesis to the final database took 13,653 s
  (3 h 48 min), 8,181 s of it in detailed routing. On the current RTL and
  flow the stages to global route took 7,131 s in all (grt-21), detailed
  routing 7,328 s (route-8), the ECO's repair 1,395 s and its second
  session 83 s, since it routes nothing, the final stage and the GDS 306 s,
  and `make signoff` after them 5,568 s. These add up to 21,811 s (6 h 3
  min), over the five-hour target, though never measured as one clean
  call.
- The ECO can only swap threshold flavours. A slew miss whose driver is
  already SLVT, or a hold miss on a path whose cells are all RVT, stays,
  as the slew misses of eco-6 did. Of the clock tree it swaps only the
  driver of a failing capturing register's leaf (to a slower flavour) and
  gates over the clock slew limit (to a faster one), each where every
  register on the net keeps its margins; a clock pin whose wire sets its
  slew, as field_value[1]'s in route-8, stays.
- In route-7, placement repair left three buffers driving 61 to 103
  inputs, whose slew global route estimated at 55 to 72% of sign-off's, so
  its slew margin of 20% did not hold for them. Placement now splits nets
  of more than 48 loads (commit b720309), and route-8 has no pin over the
  limit in sign-off; the estimate's error on large nets stays.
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
- The ECO's setup pass holds every swapped cell's hold paths to the input
  paths' margin (9.1 ps in eco-8), not to the lower margin of paths
  between registers, so it refused c_wdata[222]'s register at 5.0 ps of
  hold, which eco-8 leaves 1.6 ps short of setup. Own timing runs that
  read the SDC before the parasitics choose another reference register
  for the port budgets than sign-off does, and read input hold up to 6.3
  ps worse (runs/route-8.rst); they were used for setup and slew only.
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
