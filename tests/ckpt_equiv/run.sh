#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/ckpt_equiv
work=$(realpath -ms "${1:-$root/build/ckpt_equiv}")
reference_commit=7b3fbfd
checked_commit=29e5ab2
rm -rf "$work/reference" "$work/checked" "$work/control"
mkdir -p "$work/reference" "$work/checked" "$work/control"
cd "$root"

git archive "$reference_commit" rtl | tar -x -C "$work/reference"
git archive "$checked_commit" rtl | tar -x -C "$work/checked"

# control: the bypass of the rewind read loaded one stage late
cp -r "$work/checked/rtl" "$work/control"
sed -i 's/assign rewind_stage1 = miss_valid\[0\];/assign rewind_stage1 = miss_valid[1];/' \
  "$work/control/rtl/rru_rewind.sv"
if cmp -s "$work/checked/rtl/rru_rewind.sv" "$work/control/rtl/rru_rewind.sv"; then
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
# The control must fail for the planted reason: the late stage-1 read left
# unproven, not a time-out or another signal.
if ! grep -q 'Unproven .*u_ckpt\.rewind_stage1_gold' "$work/control.log"; then
  echo "control did not fail on u_ckpt.rewind_stage1"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "CKPT EQUIVALENCE FAIL"
  exit 1
fi
echo "CKPT EQUIVALENCE PASS"
