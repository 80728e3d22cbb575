#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -ms "${1:-$root/build/channels}")
design=$root/designs/rru.json
cd "$root"

if ! command -v verilator > /dev/null; then
  echo "channels: verilator not found"
  echo "CHANNELS FAIL"
  exit 1
fi

# rtl copy at 64 channels
rm -rf "$work/rtl" "$work/obj" "$work"/run.*.log
mkdir -p "$work"
cp -r rtl "$work/rtl"
sed -i 's/^\(\s*parameter int NUM_CHANNELS = \)48\b/\164/' "$work/rtl/rru.sv"
if ! grep -q '^\s*parameter int NUM_CHANNELS = 64$' "$work/rtl/rru.sv"; then
  echo "channels: the NUM_CHANNELS edit of the rtl copy did not apply"
  echo "CHANNELS FAIL"
  exit 1
fi

# the design's file lists, with rtl/ taken from the copy
mapfile -t sources < <(jq -r '.files[], .bench.files[]' "$design" | sed "s|^rtl/|$work/rtl/|; t; s|^|$root/|")
mapfile -t runs < <(jq -r '.bench.plusargs[]' "$design")
top=$(jq -r '.bench.top' "$design")
timescale=$(jq -r '.bench.timescale' "$design")
period=$(jq -r '.clocks[] | select(.port == "core_clk") | .period_ns' "$design")

# the options of the sign-off bench build
if ! verilator --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
     --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module "$top" -o bench \
     --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
     -I"$root/tb/macros" -I"$root/tb" -I"$work/rtl" -I"$root" "${sources[@]}" \
     > "$work/build.log" 2>&1; then
  echo "channels: verilator failed, see $work/build.log"
  echo "CHANNELS FAIL"
  exit 1
fi
if ! make -s -C "$work/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
     > "$work/compile.log" 2>&1; then
  echo "channels: the C++ build failed, see $work/compile.log"
  echo "CHANNELS FAIL"
  exit 1
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$work/run.$name.log
  begin=$SECONDS
  # word splitting of $run gives the run's plusargs
  # shellcheck disable=SC2086
  if timeout 600 "$work/obj/bench" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1 \
     && grep -q '^BENCH PASS$' "$log"; then
    printf 'PASS  %-22s %d s\n' "$run" $((SECONDS - begin))
  else
    reason=$(grep -m1 -B1 '^BENCH FAIL$' "$log" | head -1 || true)
    printf 'FAIL  %-22s %d s  %s\n' "$run" $((SECONDS - begin)) "${reason:-no BENCH PASS in $log}"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "CHANNELS FAIL"
  exit 1
fi
echo "CHANNELS PASS"
