#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/rewind_equiv
work=$(realpath -ms "${1:-$root/build/rewind_equiv}")
frozen_commit=280396f
mkdir -p "$work"
cd "$root"

git show "$frozen_commit:rtl/rru_rewind.sv" > "$work/frozen_rru_rewind.sv"
# The module as commit 234a081 left it, whose ports are the frozen one's. The
# per-channel arm decision after it changed the ports, and rru_control with
# it is proved by tests/ckpt_equiv instead.
checked_commit=234a081
git show "$checked_commit:rtl/rru_rewind.sv" > "$work/checked_rru_rewind.sv"

# control: the open flag dropped from the per-channel decision
sed 's/entry_onehot\[c\] && open_q\[c\] && !channel_count_zero\[c\]/entry_onehot[c] \&\& !channel_count_zero[c]/' \
  "$work/checked_rru_rewind.sv" > "$work/control_rru_rewind.sv"
if cmp -s "$work/checked_rru_rewind.sv" "$work/control_rru_rewind.sv"; then
  echo "control edit did not apply"
  exit 1
fi

failed=0
prove() {
  local name=$1 current=$2 expected=$3 begin=$SECONDS status
  # the control's proof does not end, so it is stopped and counted as failed
  if FROZEN=$work/frozen_rru_rewind.sv CURRENT=$current \
     timeout 600 yosys -q -l "$work/$name.log" -c "$here/equiv.tcl" > /dev/null 2>&1; then
    status=PASS
  else
    status=FAIL
  fi
  printf '%-8s expected %-4s got %-4s %d s\n' "$name" "$expected" "$status" $((SECONDS - begin))
  [ "$status" = "$expected" ] || failed=1
}

prove current "$work/checked_rru_rewind.sv" PASS
prove control "$work/control_rru_rewind.sv" FAIL

if [ $failed -ne 0 ]; then
  echo "REWIND EQUIVALENCE FAIL"
  exit 1
fi
echo "REWIND EQUIVALENCE PASS"
