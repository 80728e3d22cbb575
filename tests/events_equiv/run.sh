#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/events_equiv
work=$(realpath -ms "${1:-$root/build/events_equiv}")
reference_commit=bf7f758
checked_commit=9fdfc3d
rm -rf "$work/reference" "$work/checked" "$work/control"
mkdir -p "$work/reference" "$work/checked" "$work/control"
cd "$root"

git archive "$reference_commit" rtl | tar -x -C "$work/reference"
git archive "$checked_commit" rtl | tar -x -C "$work/checked"

# control: the miss pulse taken from the first stage, one cycle early
cp -r "$work/checked/rtl" "$work/control"
sed -i 's/events\[CNT_MISSES\] = rewind_stage2;/events[CNT_MISSES] = rewind_stage1;/' \
  "$work/control/rtl/rru_control.sv"
if cmp -s "$work/checked/rtl/rru_control.sv" "$work/control/rtl/rru_control.sv"; then
  echo "control edit did not apply"
  exit 1
fi

failed=0
prove() {
  local name=$1 current=$2 expected=$3 begin=$SECONDS status
  # a proof stopped by the time limit is counted as failed
  if REFERENCE=$work/reference/rtl CURRENT=$current INDUCT_STEPS=1 \
     timeout 2400 yosys -q -l "$work/$name.log" -c "$root/tests/ckpt_equiv/equiv.tcl" > /dev/null 2>&1; then
    status=PASS
  else
    status=FAIL
  fi
  printf '%-8s expected %-4s got %-4s %d s\n' "$name" "$expected" "$status" $((SECONDS - begin))
  [ "$status" = "$expected" ] || failed=1
}

prove current "$work/checked/rtl" PASS
prove control "$work/control/rtl" FAIL
# The control must fail for the planted reason: the event output left
# unproven, not a time-out or another signal.
if ! grep -q 'Unproven .*events' "$work/control.log"; then
  echo "control did not fail on events"
  failed=1
fi

if [ $failed -ne 0 ]; then
  echo "EVENTS EQUIVALENCE FAIL"
  exit 1
fi
echo "EVENTS EQUIVALENCE PASS"
