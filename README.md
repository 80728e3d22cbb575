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

![routed block, run route-1](runs/images/route-1.png)

The block is **not signed off**. The frozen netlist has been placed in the
frozen outline, taken through clock trees, global route without overflow and
one iteration of detailed routing, and streamed to GDS (run route-1). A whole
sign-off run on it was stopped before its timing audits ended. Setup misses by
286.1 ps on core_clk, and the route still has 110,761 violations (see Status).

RTL freeze
----------

The RTL was frozen at commit 280396f. Its synthesized netlist has 95,811 cells
and 14,038.3 um2 of standard cells (15,859.5 um2 once every flop is counted at
its scan flop's size) and 7,393.6 um2 of macros (run synth-3). At 52%
utilization and 1.5 wide by 1 high this fixes the core at 259.524 x 172.260 um
and the die at 261.684 x 174.420 um, which designs/rru/floorplan.tcl now sets.
A later RTL change needs a reason from a report, a review or a failing test.
One has been made: the comparison of the cts-3 netlist with the RTL failed
because synthesis replaced registers that always load 1 by constants, so
commit 88a2a74 drives those page-request flags and the token record's valid
bit as constants, and synthesis now keeps the RTL's state encoding. Its
netlist has 95,477 cells and 13,967.8 um2 of cells (51.9% in the fixed
outline, run synth-4). The testbench has been extended since the freeze
without touching rtl/.

Targets and results
-------------------

Flow figures come from the netlist of commit 88a2a74 (the frozen RTL with
its state encoding kept) with the flow scripts of 88a2a74 to the clock tree
(runs place-3, cts-4), of 06111d2 for global route (run grt-5) and of 910f650
for detailed route, the final stage, the GDS and sign-off (run route-1).
Figures of the frozen RTL's first netlist (runs place-2, cts-3, grt-3) are in
runs/runs.rst. Bench figures are from the sign-off run of route-1. The fitted
layer RC of commit 508ea61 has not yet been used by a run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C, 5% OCV | placed: +55.8 ps; after the tree: -79.7 ps; global route: -200.6 ps; sign-off: -286.1 ps, 3,967 endpoints | place-3, cts-4, grt-5, route-1 |
| Fabric clock | 1.0 GHz | placed: +94.5 ps; global route: -13.7 ps; extracted: -15.8 ps | place-3, grt-5, route-1 |
| Register port clock | 100 MHz | extracted: +5,410.5 ps | route-1 |
| Hold at FF | no negative slack | sign-off: -18.9 ps from scan_in[7], 21 endpoints (-23.3 ps at SS) | route-1 |
| Sustained write rate | at least 54.0 GB/s | 54.40 GB/s | bench, `+test=workload` |
| Miss to REWIND | at most 8 core cycles | 5 cycles | bench, `+test=miss_burst` |
| Outline | rectangle 1.5 wide by 1 high, 52% utilization | core 259.524 x 172.260 um (1.507), 52.0% | synth-3 |
| Cells | about 48,000 planned, ceiling 96,000 | 95,811 at the freeze, 95,477 with the RTL's state encoding (48 channels) | synth-3, synth-4 |
| SLVT share | at most 35% of instances | 9.1% of logic cells | route-1 |
| Setup uncertainty and hold | 35/30 ps, 8 ps | in the SDC | |
| Stage guard bands | met on the final run | placement +55.8 ps against 75 ps; tree -79.7 ps against 60 ps; global route -200.6 ps against 50 ps | place-3, cts-4, grt-5 |
| IR drop | 3% per rail | VDD 0.80% at 78.6 mW (sign-off's analysis; VSS and the verdict did not end) | route-1 |
| Correlation | 50 ps, 10% per layer | global route 73.6 ps above extraction on average, largest 101.8 ps; capacitance M3 -11.8%, M7 -25.2% | route-1 |

Status
------

Closed:

- The interface manual, the plan and the design review table (doc/).
- Two Murphi models of the rewind protocol and the commit pipeline (`make
  model`), with their findings in the interface manual.
- Full RTL, frozen, the reference model and the twelve-run testbench, which
  passes on the RTL. Coverage is 98.6% of lines and 97.7% of branches (in CI).
  In the sign-off run of route-1, bench, coverage and mutants passed. The
  mutant check caught 29 of 30 over all modules and 17 of 20 in control logic
  (see weaknesses).
- On the routed block of route-1, through the sign-off run: structure,
  equivalence with the synthesized netlist, comparison with the RTL (31 of
  77,619 points resting on random cycles), crossings, gate-level simulation,
  placement, grid, antenna (the kit has no rules), power, parasitics and
  corners pass.
- Constraints by mode, the generated technology set-up, synthesis, a floorplan
  designed from the data flow, power grid, scan flop swap, placement, clock
  trees with split clock gates, global route without overflow, the final stage
  with fill, extraction read for each corner, and the GDS.
- Scan stitching into 16 chains, reordered by clock leaf after the tree. The
  project's scan shift simulation passes every chain of the final netlist of
  route-1. It was seen to fail on a chain with one SI moved (run cts-1). The
  four-state reset run passes on the synthesized netlist.
- The project's own checks for the routed block: stage gates, final checks
  (SLVT share 9.1%, utilization, placement), the correlation report and the
  layer RC fit, each run on route-1. Each fails on its planted bad input
  (`make check-cases`, in CI).
- The layer RC fitted to OpenRCX on route-1 (flow/tech/layer_rc_fit.csv),
  which the technology set-up now feeds to every stage.

Open (each stands in signoff/pending with its figure):

- Detailed routing stops after its first iteration, which took 45 minutes on
  twelve threads and left 110,761 violations. The whole first iteration had
  taken 94 minutes on eight, and the second was a tenth done after 20 more.
  From the positions of the violations, the grid's stacked vias (a stack from
  every rail to every M9 strap, in columns 2.4 um apart) cause 92% of those on
  M6 and part of those on M3 and M4. So lvs reads 2,514 shorts and drc 30
  broken rules. The grid needs fewer stacks within the 3% drop target.
- Setup is -286.1 ps on core_clk at sign-off (3,967 endpoints) and -15.8 ps on
  fab_clk. The worst paths decode the channel of the gate's head response
  (u_gate.res_entry_channel) into every channel's rewind and checkpoint
  state, 24 cells from a register behind a clock gate. Repair at global route
  gained 130 ps on its own estimates and lost it in the second route (grt-3
  and grt-5). The ECO stage on the routed database (`make eco`) is written and
  has not run.
- Hold misses by 18.9 ps at FF from scan_in[7] (21 endpoints), slew exceeds
  320 ps on 489 pins at SS and one hold buffer drives 24.3 fF.
- Correlation: global route reads 73.6 ps above extraction on average, and
  the platform's capacitance is 11.8% low on M3 and 25.2% on M7. The fitted
  RC answers the second part from the next pass on.
- Every stage gate misses on core_clk (placement +55.8 ps against 75 ps, tree
  -79.7 ps, global route -200.6 ps).
- The whole sign-off run was stopped after 47 minutes, before its timing
  audits at SS ended (27 minutes each, single-threaded, for a third of the
  2,994 ports), so routing, ir, clocks, sdc, constrained, exceptions, levels,
  goals, faults and record have no verdict on route-1. `make signoff` has not
  run to its end, and its wall time is not known.

Known weaknesses, not yet answered:

- An ABORT cause 2 queued after a waiting COMMIT of the same channel can be
  presented first. It needs a write beyond its count while a COMMIT is owed, so
  the bench, which keeps the DMA cluster's rules, never reaches it. A drafted
  fix was left out of the freeze, because it inverted the order again when a
  second COMMIT became owed before the first was presented, and no run reaches
  it.
- Four mutants survive the bench, and none can be caught by it
  (`tests/mutants/run.sh`, SymbiYosys k-induction from a start with every flop
  at zero, 48 channels). Mutants 97 and 107 are proved to change no output of
  rru_tokens. Mutants 25 and 94 change u_gate's dep_channel only while
  dep_commit is low, and every reader of dep_channel in rru is gated by
  dep_valid and dep_commit, so no port of rru changes. The proofs treat the
  clock gates as enables and do not cover other power-up values. The
  departure queue (wait_channel) serves no function at rru level and is a
  candidate for removal at the next RTL change.
- A restore waits behind the restores and commits of other channels, so during
  a burst of misses a CKPT read of W can return the value before the restore
  for more than 64 cycles after the miss.
- From global route on, the flow no longer checks hold from the scan_en port,
  which neither sign-off mode times, since hold repair stalled on it. The
  check still runs in the clock-tree stage, where it adds hold buffers to the
  scan enable tree.
- Clock skew reads 273.9 ps on core_clk in the final stage (latency 278 to
  530 ps), and the gate enables of the split clock gates are among the worst
  setup paths.
- The detailed-route stage of route-1 printed 58,692 violations, read from
  the router's report, which lists at most 10,000 of each type. The stage now
  takes the router's own count (110,761 there), and has not run since.

Tools
-----

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
KLayout, Icarus Verilog 13, the ASAP7 kit (`$PDK_ROOT/asap7`) and, for `make
model` only, Rumur (Debian package `rumur`).

Commands
--------

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement, `signoff run --early` on the placed database, the floorplan check and the own checks' bad inputs |
| `make place` | synthesis, floorplan, power grid, scan swap and placement, with pictures and timing reports in build/rru/reports/ |
| `make model` | both Murphi models (outside CI) |
| `make stitch cts grt route final gds` | the back-end stages; `eco` (timing repair on the routed database) is written and has not run |
| `make signoff` | the flow to GDS, `signoff run`, and the project's own checks; it has not run to its end (its sign-off run was stopped after 47 minutes on this block) |
| `make stage-gates final-checks correlation fit-rc check-cases` | the project's own checks of the routed block, and their bad inputs |
| `tests/four_state/run.sh`, `make scan-shift` | the project's four-state reset run and scan shift simulation |

`build/` holds every output and is never committed.
