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

![routed block, run route-2](runs/images/route-2.png)

The block is **not signed off**. The frozen netlist was placed in the frozen
outline, taken through clock trees, global route without overflow and one
iteration of detailed routing, and streamed to GDS (run route-1). The whole
sign-off run on it ended with SIGNOFF FAIL after 85 minutes: 18 checks pass,
and routing, drc, lvs, slack, electrical, clocks and record are open (see
Status). A second pass with a change to the rewind decision, a lighter grid and no
flow timing from scan_en (run route-2) reaches +7.7 ps on core_clk after the
clock tree and -110.5 ps once routed and extracted, against -79.7 ps and
-286.1 ps for route-1. Its route still has 107,907 violations after one
iteration of detailed routing. Its sign-off run passes exceptions,
constrained, sdc and the port skew that route-1 missed, but the comparison with
the RTL now fails (see Status).

A third pass (commit 3180e4f, run route-3) removed the RTL's rewind copies,
split the clock gates to leaf clusters, lightened the supply stacks and routed
to the router's own end: its first iteration left 40,763 violations and the
21st on 3 (M6 metal spacing); global route ended at -122.4 ps without overflow.
Its final stage, extraction and sign-off run have not been run, so the figures
below still come from route-1 and route-2. `make signoff` needs Debian's xvfb
(xvfb-run) for the layout pictures.

RTL freeze
----------

The RTL was frozen at commit 280396f. Its synthesized netlist has 95,811 cells
and 14,038.3 um2 of standard cells (15,859.5 um2 once every flop is counted at
its scan flop's size) and 7,393.6 um2 of macros (run synth-3). At 52%
utilization and 1.5 wide by 1 high this fixes the core at 259.524 x 172.260 um
and the die at 261.684 x 174.420 um, which designs/rru/floorplan.tcl now sets.
A later RTL change needs a reason from a report, a review or a failing test.
Two have been made:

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

The testbench has been extended since the freeze without touching rtl/.

Targets and results
-------------------

Route-1 figures come from its whole sign-off run: the netlist of commit
88a2a74 with the flow scripts of 88a2a74 to the clock tree (runs place-3,
cts-4), of 06111d2 for global route (run grt-5) and of 910f650 for detailed
route, the final stage and the GDS. Figures of the second pass come from
commit 95dd902 (runs synth-5, place-5, cts-6, grt-7 and route-2) with the
fitted layer RC, and from its sign-off run, which was stopped before routing
ended. Later commits change only documents, checks of the project and
one comment of the flow SDC. Bench figures are the same in both sign-off
runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C, 5% OCV | route-1 sign-off: -286.1 ps, 3,967 endpoints. Second pass: placed +75.9 ps; after the tree +7.7 ps; global route -46.7 ps; extracted -110.5 ps, 1,488 endpoints; sign-off -110.5 ps, 1,488 endpoints | route-1; place-5, cts-6, grt-7, route-2 |
| Fabric clock | 1.0 GHz | route-1 extracted: -15.8 ps. Second pass: placed +302.6 ps; global route +186.4 ps; extracted +190.0 ps | route-1; place-5, grt-7, route-2 |
| Register port clock | 100 MHz | extracted: +5,732.0 ps | route-2 |
| Hold at FF | no negative slack | route-1 sign-off: -18.9 ps from scan_in[7], 21 endpoints (-23.3 ps at SS). Second pass extracted: -26.0 ps; sign-off -26.0 ps between scan flops, 55 endpoints; SS and TT pass | route-1, route-2 |
| Sustained write rate | at least 54.0 GB/s | 54.40 GB/s | bench, `+test=workload` |
| Miss to REWIND | at most 8 core cycles | 5 cycles | bench, `+test=miss_burst` |
| Outline | rectangle 1.5 wide by 1 high, 52% utilization | core 259.524 x 172.260 um (1.507), 52.0% at the freeze; synth-5 adds 9.0 um2 of cells to synth-4 | synth-3, synth-5 |
| Cells | about 48,000 planned, ceiling 96,000 | 95,811 at the freeze, 95,807 with the rewind change (48 channels) | synth-3, synth-5 |
| SLVT share | at most 35% of instances | 8.4% of logic cells | route-2 |
| Setup uncertainty and hold | 35/30 ps, 8 ps | in the SDC | |
| Stage guard bands | met on the final run | placement +75.9 ps against 75 ps (met); tree +7.7 ps against 60 ps; global route -46.7 ps against 50 ps | place-5, cts-6, grt-7 |
| IR drop | 3% per rail | route-1: VDD 0.80%, VSS 0.89% at 78.6 mW with straps every 4.8 um; route-2 sign-off: VDD 0.92%, VSS 1.67% at 78.9 mW with straps every 7.2 um | route-1, route-2 |
| Correlation | 50 ps, 10% per layer | global route 52.6 ps above extraction on average, largest 88.1 ps; capacitance within 10% on every layer (M7 +5.7% the largest) | route-2 |

Status
------

Closed:

- The interface manual, the plan and the design review table (doc/).
- Two Murphi models of the rewind protocol and the commit pipeline (`make
  model`), with their findings in the interface manual.
- Full RTL, frozen with the two changes above, the reference model and the
  twelve-run testbench, which passes on the RTL. Coverage is 98.6% of lines
  and 97.7% of branches (in CI). Bench, coverage and mutants pass through
  `signoff` on the RTL of 95dd902. The mutant check caught 29 of 30 over all
  modules and 17 of 20 in control logic (see weaknesses).
- The whole sign-off run of route-1 ended (85 minutes, eight jobs, SIGNOFF
  FAIL). Lock, design, size, structure, bench, crossings, equivalence with the
  synthesized netlist, placement, coverage, grid, gate-level simulation,
  mutants, power, parasitics, corners, macros, comparison with the RTL (31 of
  77,619 points resting on random cycles) and goals pass. Exceptions,
  constrained, sdc and ir (0.80% on VDD, 0.89% on VSS at 78.6 mW) pass but
  for their pending rows, which were then removed. Antenna (the kit has no
  rules), levels, faults, frozen and rebuilt do not apply.
- On route-2, the same checks pass except the comparison with the RTL, and
  exceptions, constrained, sdc and ir (0.92% on VDD, 1.67% on VSS) pass with
  no pending row. Its sign-off run was stopped before routing ended.
- Constraints by mode, the generated technology set-up, synthesis, a floorplan
  designed from the data flow, power grid, scan flop swap, placement, clock
  trees with split clock gates, global route without overflow, the final stage
  with fill, extraction read for each corner, and the GDS.
- Scan stitching into 16 chains, reordered by clock leaf after the tree. The
  project's scan shift simulation passes every chain of the final netlists of
  route-1 and route-2. It was seen to fail on a chain with one SI moved (run
  cts-1). The four-state reset run passes on the synthesized netlists of
  synth-4 and synth-5.
- The project's own checks for the routed block: stage gates, final checks
  (SLVT share 8.4%, utilization, placement), the floorplan check and the
  correlation report, each run on route-2, and the layer RC fit, run on
  route-1. Each fails on its planted bad input (`make check-cases`, in CI),
  as does the flow's filter of check_setup.
- The layer RC fitted to OpenRCX on route-1 (flow/tech/layer_rc_fit.csv),
  which the technology set-up feeds to every stage from the second pass on.

Open (each stands in signoff/pending with its figure from route-2, the
latest pass):

- Routing: detailed routing stops after its first iteration (47 minutes on
  twelve threads, 107,907 router violations, against 110,761 for route-1).
  The deck finds 29 broken rules and the trace of the GDS 2,406 shorts. The
  thinner grid took a third of the violations off M6, and M2, crowded by pin
  access, holds a third of those left.
- Slack: setup -110.5 ps on core_clk at SS (1,488 endpoints, from
  u_gate.res_entry_channel to the channel state) and hold -26.0 ps at FF
  between scan flops (55 endpoints). Shift-mode setup and every hold at SS
  and TT pass.
- Electrical: slew over 320 ps on 293 pins at SS (worst 517 ps) and one pin
  at 23.9 fF against 23.04 fF.
- RTL comparison: it fails on the netlist of the rewind change (438
  registers differ), behind 9 RTL registers that synthesis merges with equal
  ones of the rewind pipeline (rewind_stage1, rewind_stage2, rewind_channel1
  and miss_event). It passed on route-1's netlist of the frozen RTL. The
  bench passes on the RTL and gate-level simulation on the netlist.
- Clocks: clock slew exceeds 60 ps on 22 register clock pins (worst 362.8 ps
  at TT, route-1: 128 pins), from leaf nets that cutting at 40 um did not
  reach. Port skew now passes.
- Record: runs/signoff.csv is written with `--record` from the run that is to
  be signed off.
- Stage gates and correlation (own checks): core_clk misses its gates after
  the tree (+7.7 ps against 60 ps), at global route (-46.7 ps against 50 ps)
  and extracted; global route reads 52.6 ps above extraction on average
  (largest 88.1 ps).
- The sign-off run of route-2 was stopped before routing ended.
- `make signoff` has not run from a clean checkout to its end in one call.
  Its parts were run stage by stage: the flow of the second pass took 2 hours
  49 minutes (10,121 s) to GDS on four to twelve threads, and the sign-off
  run of route-1 85 minutes on eight jobs.

Known weaknesses, not yet answered:

- An ABORT cause 2 queued after a waiting COMMIT of the same channel can be
  presented first. It needs a write beyond its count while a COMMIT is owed, so
  the bench, which keeps the DMA cluster's rules, never reaches it. A drafted
  fix was left out of the freeze, because it inverted the order again when a
  second COMMIT became owed before the first was presented, and no run reaches
  it.
- Four mutants survive the bench, and none can be caught by it
  (`tests/mutants/run.sh`, SymbiYosys k-induction from a start with every flop
  at zero, 48 channels). In the draw of the current RTL they are 24, 95, 98
  and 110, the same edits as 25, 94, 97 and 107 of the frozen RTL's draw,
  under which names the proofs stand. The mutant check now proves 98 by
  itself and redraws it, so 24, 95 and 110 are left as survivors. Mutants 97 and 107 are proved to change
  no output of rru_tokens. Mutants 25 and 94 change u_gate's dep_channel only
  while dep_commit is low, and every reader of dep_channel in rru is gated by
  dep_valid and dep_commit, so no port of rru changes. The proofs treat the
  clock gates as enables and do not cover other power-up values. The
  departure queue (wait_channel) serves no function at rru level.
- The equivalence proof of the new rru_rewind lets the frozen module's
  unknowns (a channel index of 48 or more) take any value, and its control
  fails by running past its 600 s limit rather than by a counterexample.
- A restore waits behind the restores and commits of other channels, so during
  a burst of misses a CKPT read of W can return the value before the restore
  for more than 64 cycles after the miss.
- The flow sets no timing from the scan_en port, which neither sign-off mode
  times, so the scan enable tree is sized for slew only. The flow's check of
  check_setup drops the SE pins. Its copy in the synthesis report
  (flow/synth/report.tcl) has no bad-input case of its own.
- Setup skew reads 306.4 ps on core_clk after the tree of cts-6, between a
  register at 689.7 ps and a clock gate's clock pin at 395.0 ps, and gate
  enables are among the worst setup paths. The tree stage takes 55 minutes,
  most of it in setup repair (600 iterations) and hold repair (6,076
  buffers).
- The second global route after repair (grt-6) lost the setup and hold that
  repair had reached on the first route's estimates, since the repaired design
  is routed again from scratch.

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
| `tests/rewind_equiv/run.sh` | equivalence of rru_rewind with the frozen RTL's, and its control (outside CI, about 15 minutes) |
| `make signoff` | the flow to GDS, `signoff run`, and the project's own checks; its parts have run one by one (about 2 h 49 min to GDS and 85 min of sign-off), not in one call |
| `make stage-gates final-checks correlation fit-rc check-cases` | the project's own checks of the routed block, and their bad inputs |
| `tests/four_state/run.sh`, `make scan-shift` | the project's four-state reset run and scan shift simulation |

`build/` holds every output and is never committed.
