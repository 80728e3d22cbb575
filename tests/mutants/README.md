# Mutant equivalence proofs

These proofs settle the four mutants of the sign-off mutant check that no bench run catches. Each is a sequential equivalence check of the frozen module against a copy with the mutation, built by Yosys as a miter and proved by k-induction with SymbiYosys. `tests/mutants/run.sh [WORKDIR]` regenerates the mutated copies from `rtl/` with `mutate.py`, runs every task and ends with `MUTANT PROOFS PASS` or `MUTANT PROOFS FAIL`. The work directory defaults to `build/mutproof/mutants` and holds the logs and traces.

| Mutant | Module | Change in the copy |
|---|---|---|
| 25 | `rru_gate` | bit 1 of the word moved from `wait_channel[1]` to `wait_channel[0]` is inverted (line 463) |
| 94 | `rru_gate` | the write of `head_channel` into `wait_channel[0]` (line 467) happens in every cycle |
| 97 | `rru_tokens` | `retire_hold_token` and `retire_hold_code` load in every cycle (line 491) |
| 107 | `rru_tokens` | `clear_outstanding` no longer requires `RETIRE_CHECK` (line 501) |

## Model

Both copies start with every flop at zero, reset is low in the first cycle, and every other input is free in every cycle, resets included. `scan_en` is held at 0. `ungate.tcl` turns each `rru_clock_gate` into a clock enable on the flops it drives, so that the proofs run on one clock, and stops if a gate does not have the expected shape. The RTL's own assertions are removed from both copies.

In `rru_tokens` the two record macros are cut and their read data is one free input shared by both copies. `token_rules` assumes what `rru` guarantees at the inputs (`both_rst_n` low only with `rst_n` low, `alloc` only with `free_valid`) and asserts, on the original, that `retire_hold_token` and `retire_hold_code` equal the head response while a token retires. The miter compares the outputs and every flop of the two copies.

Mutant 107 also needs a lemma about the request path, which the `lemma` task proves on the original alone. `token_path` follows one token chosen by the solver and asserts that it sits at most once in the path, is live and not outstanding there, and is out of the path while it retires. `token_lemma` then assumes, in the miter, that the token under retire is live and not outstanding.

In `rru_gate` only `wait_channel`, `dep_channel` and `dep_commit` keep their state. Every other flop becomes an input shared by both copies, and its next state an output that the miter compares, so the proof covers every flop. `dep_channel` is compared through `gate_checks.sv` as `dep_commit ? dep_channel : 0`. The `ports` task compares the raw ports instead, by bounded model checking from reset with no second reset, and assumes the original's assertions so that its trace keeps the module's input rules.

## Results

| Mutant | Proof | Outputs of the module | Ports of `rru` |
|---|---|---|---|
| 25 | masked proof PASS, `ports` FAIL at step 12 | `dep_channel` differs, only while `dep_commit` is low | none |
| 94 | masked proof PASS, `ports` FAIL at step 11 | `dep_channel` differs, only while `dep_commit` is low | none |
| 97 | PASS | none | none |
| 107 | lemma PASS, proof PASS | none | none |

`departures.ys` checks on the elaborated `rru` that each of the 96 readers of `u_gate.dep_channel` is a comparison with a channel number whose result is ANDed with `dep_valid && dep_commit`. A difference in `dep_channel` while `dep_commit` is low therefore reaches no flop and no port of `rru`, and no bench run can catch mutants 25 and 94.

Each proof has a control, a copy with an output-changing edit, which must end in a counterexample: `dep_channel` inverted on a take (25), `dep_valid` blind to waiting departures (94), and the conditions of lines 491 and 501 stuck at 0 (97, 107).

The proofs cover a start from zero at `NUM_CHANNELS` = 48. Other power-up values and other channel counts are not checked.
