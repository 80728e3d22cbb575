#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tokens_equiv
work=$(realpath -ms "${1:-$root/build/tokens_equiv}")
reference_commit=29e5ab2
checked_commit=9eac367
mkdir -p "$work"
cd "$root"

git show "$reference_commit:rtl/rru_tokens.sv" > "$work/reference_rru_tokens.sv"
git show "$checked_commit:rtl/rru_tokens.sv" > "$work/checked_rru_tokens.sv"

# control: a core-only reset that leaves token 1, not token 0, first
sed 's/: {1.b1, 8.d0};/: {1'"'"'b1, 8'"'"'d1};/' "$work/checked_rru_tokens.sv" > "$work/control_rru_tokens.sv"
if cmp -s "$work/checked_rru_tokens.sv" "$work/control_rru_tokens.sv"; then
  echo "control edit did not apply"
  exit 1
fi

failed=0
prove() {
  local name=$1 current=$2 expected=$3 begin=$SECONDS status
  # a proof stopped by the time limit is counted as failed
  if REFERENCE=$work/reference_rru_tokens.sv CURRENT=$current \
     timeout 1800 yosys -q -l "$work/$name.log" -c "$here/equiv.tcl" > /dev/null 2>&1; then
    status=PASS
  else
    status=FAIL
  fi
  printf '%-8s expected %-4s got %-4s %d s\n' "$name" "$expected" "$status" $((SECONDS - begin))
  [ "$status" = "$expected" ] || failed=1
}

prove current "$work/checked_rru_tokens.sv" PASS
prove control "$work/control_rru_tokens.sv" FAIL
# The control must fail on the planted edit, by a counterexample in which a
# core-only reset loads a different first token, not by a time-out.
if ! grep -q 'model found: FAIL' "$work/control.log" \
   || ! grep -q 'both_rst_n' "$work/control.log"; then
  echo "control did not fail by a counterexample with a core-only reset"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "TOKENS EQUIVALENCE FAIL"
  exit 1
fi
echo "TOKENS EQUIVALENCE PASS"
