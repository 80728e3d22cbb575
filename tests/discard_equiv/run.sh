#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/discard_equiv
work=$(realpath -ms "${1:-$root/build/discard_equiv}")
reference_commit=78becbb
checked_commit=6fec9bc
rm -rf "$work/reference" "$work/checked" "$work/control"
mkdir -p "$work/reference" "$work/checked" "$work/control"
cd "$root"

git archive "$reference_commit" rtl | tar -x -C "$work/reference"
git archive "$checked_commit" rtl | tar -x -C "$work/checked"

# control: the in-flight entry not taken from the handoff register
cp -r "$work/checked/rtl" "$work/control"
sed -i 's/(handoff_valid \&\& handoff_index == discard_read) ? handoff_entry/1'"'"'b0 ? handoff_entry/' \
  "$work/control/rtl/rru_ckpt.sv"
if cmp -s "$work/checked/rtl/rru_ckpt.sv" "$work/control/rtl/rru_ckpt.sv"; then
  echo "control edit did not apply"
  exit 1
fi

failed=0
prove() {
  local name=$1 current=$2 expected=$3 begin=$SECONDS status
  # a proof stopped by the time limit is counted as failed
  if REFERENCE=$work/reference/rtl CURRENT=$current INDUCT_STEPS=2 \
     timeout 2400 yosys -q -l "$work/$name.log" -c "$here/equiv.tcl" > /dev/null 2>&1; then
    status=PASS
  else
    status=FAIL
  fi
  printf '%-8s expected %-4s got %-4s %d s\n' "$name" "$expected" "$status" $((SECONDS - begin))
  [ "$status" = "$expected" ] || failed=1
}

prove current "$work/checked/rtl" PASS
prove control "$work/control/rtl" FAIL

if [ $failed -ne 0 ]; then
  echo "DISCARD EQUIVALENCE FAIL"
  exit 1
fi
echo "DISCARD EQUIVALENCE PASS"
