#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# Each edit names a line of the frozen RTL, the text it must hold and its
# replacement (None keeps the line and only checks it). A mismatch stops the
# run, because a line that has moved must not be mutated by guess.
MUTANTS = {
    "25": ("rru_gate.sv", [
        (463, "wait_channel[0] <= wait_channel[1];",
              "wait_channel[0] <= wait_channel[1] ^ 7'b0000010;"),
    ]),
    # the enable of the write on line 467 stuck at 1, written as the same
    # write made unconditional after the block
    "94": ("rru_gate.sv", [
        (466, "if (wait_count == 2'(wait_pop)) begin", None),
        (467, "wait_channel[0] <= head_channel;", None),
        (471, "end", "end\n    wait_channel[0] <= head_channel;"),
    ]),
    "97": ("rru_tokens.sv", [
        (491, "if (retire_state == RETIRE_CHECK) begin", "if (1'b1) begin"),
    ]),
    "107": ("rru_tokens.sv", [
        (501, "assign clear_outstanding = (!rst_n || retire_state == RETIRE_CHECK) && rsp_count != '0 && !head_rsp_bad;",
              "assign clear_outstanding = (!rst_n || 1'b1) && rsp_count != '0 && !head_rsp_bad;"),
    ]),

    # controls, which change an output and must fail
    "25_control": ("rru_gate.sv", [
        (451, "dep_channel <= taken_channel;", "dep_channel <= taken_channel ^ 7'b0000010;"),
    ]),
    "94_control": ("rru_gate.sv", [
        (442, "dep_valid <= taken | (wait_count != 2'd0) | silent;", "dep_valid <= taken | silent;"),
    ]),
    "97_control": ("rru_tokens.sv", [
        (491, "if (retire_state == RETIRE_CHECK) begin", "if (1'b0) begin"),
    ]),
    "107_control": ("rru_tokens.sv", [
        (501, "assign clear_outstanding = (!rst_n || retire_state == RETIRE_CHECK) && rsp_count != '0 && !head_rsp_bad;",
              "assign clear_outstanding = (!rst_n || 1'b0) && rsp_count != '0 && !head_rsp_bad;"),
    ]),
}


def mutate(rtl, name):
    source, edits = MUTANTS[name]
    module = source.removesuffix(".sv")
    lines = (rtl / source).read_text().split("\n")

    header = re.match(rf"module {module}\b", lines[0])
    if not header:
        sys.exit(f"mutate: {source}:1 does not open module {module}")
    lines[0] = f"module {module}_mutant" + lines[0][header.end():]

    for number, expected, replacement in edits:
        line = lines[number - 1]
        if line.strip() != expected:
            sys.exit(f"mutate: {source}:{number} reads '{line.strip()}', expected '{expected}'")
        if replacement is not None:
            indent = line[:len(line) - len(line.lstrip())]
            lines[number - 1] = indent + replacement

    return f"{module}_{name}.sv", "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate.py RTL_DIR OUT_DIR")
    rtl = Path(sys.argv[1])
    out = Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name in MUTANTS:
        filename, text = mutate(rtl, name)
        (out / filename).write_text(text)
        print(f"mutate: {out / filename}")


if __name__ == "__main__":
    main()
