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

![globally routed block, run grt-3](runs/images/grt-3.png)

The block is **not signed off**. The RTL is frozen, and its netlist has been
placed in the frozen outline and taken through clock trees with split clock
gates and leaf-ordered scan chains and through global route (run grt-3).
Detailed routing, the GDS and the whole sign-off run have not run yet (see
Status).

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

Flow figures come from the frozen RTL (280396f) with the flow scripts of commit
1dc725b to the clock tree and bab6c93 for global route (runs place-2, cts-3
and grt-3). Bench figures are from commit cf68275. The run names refer to runs/runs.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C, 5% OCV | placed: +61.4 ps; after the tree: -40.9 ps, TNS -914 ps; global route: -173.0 ps, TNS -52,252 ps | place-2, cts-3, grt-3 |
| Fabric clock | 1.0 GHz | placed: +117.0 ps; after the tree: -21.4 ps; global route: -35.0 ps | place-2, cts-3, grt-3 |
| Register port clock | 100 MHz | placed: +5,432.6 ps | place-2 |
| Hold at FF | no negative slack | +4.7 ps after the tree, 6,200 hold buffers; -19.2 ps at global route | cts-3, grt-3 |
| Sustained write rate | at least 54.0 GB/s | 54.40 GB/s | bench, `+test=workload` |
| Miss to REWIND | at most 8 core cycles | 5 cycles | bench, `+test=miss_burst` |
| Outline | rectangle 1.5 wide by 1 high, 52% utilization | core 259.524 x 172.260 um (1.507), 52.0% | synth-3 |
| Cells | about 48,000 planned, ceiling 96,000 | 95,811 at the freeze, 95,477 with the RTL's state encoding (48 channels) | synth-3, synth-4 |
| SLVT share | at most 35% of instances | 8.9% of logic cells after the tree | cts-3 |
| Setup uncertainty and hold | 35/30 ps, 8 ps | in the SDC | |
| Stage guard bands | met on the final run | placement +61.4 ps against 75 ps; tree -40.9 ps against 60 ps; global route -173.0 ps against 50 ps | place-2, cts-3, grt-3 |
| IR drop | 3% per rail | not yet measured on a routed block | |
| Correlation | 50 ps, 10% per layer | not yet measured on a routed block | |

Status
------

Closed:

- The interface manual, the plan and the design review table (doc/).
- Two Murphi models of the rewind protocol and the commit pipeline (`make
  model`), with their findings in the interface manual.
- Full RTL, frozen, the reference model and the twelve-run testbench, which
  passes on the RTL. Coverage is 98.6% of lines and 97.7% of branches, and the
  mutant check catches 29 of 30 over all modules and 18 of 20 in control logic
  (commit cf68275, on a clean checkout).
- Gate-level simulation of all twelve runs from two random starts, equivalence
  with the synthesized netlist, structure and crossings: each passes on the
  clock-tree database of run cts-3, through `signoff run --only` (not a
  sign-off run, since the block is not routed).
- Constraints by mode, the generated technology set-up, synthesis, a floorplan
  designed from the data flow, power grid, scan flop swap and placement with
  timing repair at both corners.
- Scan stitching into 16 chains, reordered by clock leaf after the tree. The
  project's scan shift simulation passes every chain of the cts-3 netlist. It
  was seen to fail on a chain with one SI moved (run cts-1).
- The project's own checks for the routed block: stage gates, final checks
  (SLVT share, utilization, placement), the correlation report and the layer
  RC fit. Each fails on its planted bad input (`make check-cases`, in CI); the
  fit and the correlation have not run on the block, since it is not routed.
- `make signoff`, which builds to GDS and runs the sign-off command and every
  own check. It has not run to its end.

Open (each stands in signoff/pending with its figure):

- The netlist of 88a2a74 through the back end again: placed (run place-3),
  with clock trees (run cts-4: setup -79.7 ps, hold -30.8 ps at FF) and a
  global route without overflow (grt-4: -204.6 ps before repair) whose repair
  has not finished. Then detailed routing, the GDS and the whole sign-off run
  in both modes.
- Setup at global route is -173.0 ps (run grt-3). Repair gained 100 ps on its
  own incremental routes and lost it when the design was routed again, so the
  remaining setup is for a repair on the extracted routed database, as a
  scripted ECO stage.
- IR drop, correlation and the fitted layer RC, which need the routed block.
- Setup after the tree misses the 60 ps guard band (-40.9 ps), and placement
  misses the 75 ps band by 13.6 ps (run place-2) and 19.2 ps (run place-3).

Known weaknesses, not yet answered:

- An ABORT cause 2 queued after a waiting COMMIT of the same channel can be
  presented first. It needs a write beyond its count while a COMMIT is owed, so
  the bench, which keeps the DMA cluster's rules, never reaches it. A drafted
  fix was left out of the freeze, because it inverted the order again when a
  second COMMIT became owed before the first was presented, and no run reaches
  it.
- Three mutants survive and change no port. Mutants 25 and 94 change only the
  contents of u_gate's departure-report queue (wait_channel), which reaches no
  output, since its head is read only together with a flag that the same load
  clears. That queue is logic that serves no function, and is a candidate for
  removal at the next RTL change. Mutant 107 adds a term to the clearing of a
  token's outstanding bit that can act only when the head response is already
  judged bad.
- A restore waits behind the restores and commits of other channels, so during
  a burst of misses a CKPT read of W can return the value before the restore
  for more than 64 cycles after the miss.
- The scan enable's buffer tree is built before the clock tree, so flops on
  late leaves see it early: in run cts-4 hold repair stopped at -37.7 ps on
  scan enable pins, which the shift mode times.
- Clock skew after the tree is still 320 ps on core_clk (latency 252 to 572 ps,
  the macros last), and the gate enables of the split clock gates are among the
  worst setup paths.
- CI took 29 minutes on a clean checkout of cf68275, over the 20-minute aim;
  synthesis and global placement take most of it.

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
| `make stitch cts grt` | the back-end stages reached so far; `route`, `final` and `gds` are written but have not run |
| `make signoff` | the flow to GDS, `signoff run`, and the project's own checks; it has not run to its end |
| `make stage-gates final-checks correlation fit-rc check-cases` | the project's own checks of the routed block, and their bad inputs |
| `tests/four_state/run.sh`, `make scan-shift` | the project's four-state reset run and scan shift simulation |

`build/` holds every output and is never committed.
