# Bad inputs for the checks

Each directory holds the inputs of one check with a planted defect. The check must fail on it, and only on the lines that the defect touches. `make check-cases` runs them all.

| Directory | Check | Defect | Expected failures |
|---|---|---|---|
| `stage_gates_truncated` | `tests/stage_gates.tcl` | the slow `core_clk` row of `5_1_grt.timing.txt` is cut short | the unparsed line, and no global-route slack for `core_clk` |
| `stage_gates_under_band` | `tests/stage_gates.tcl` | `core_clk` at -3.2 ps in `6_final.timing.txt` | sign-off `core_clk` below its 0 ps guard band |
| `check_setup_unconstrained` | `tests/check_setup_filter.tcl` (the flow's filter of `check_setup`) | a D pin left unconstrained beside two SE pins | the D pin only |
| `correlation_misses` | `tests/correlation.tcl` | three endpoints 64, 81.5 and 120.3 ps apart, one endpoint without a global-route slack, M4 capacitance 15% above the fit | 499 of 500 endpoints compared, one missing, three beyond 50 ps, M4 |
| `views_lef_truncated` | `tests/views_layout.py` (read-back of the LEF abstract in KLayout) | the LEF abstract of route-2 cut short inside its third pin, with the die and pin count of its DEF | the LEF read, with KLayout's end-of-file error |

The other reports and rows in each directory pass. The endpoint names of `correlation_misses` come from a generated test netlist, not from the block.
