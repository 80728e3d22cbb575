#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/mutants
work=$(realpath -ms "${1:-$root/build/mutproof/mutants}")
mkdir -p "$work"
cd "$root"

python3 "$here/mutate.py" rtl "$work/rtl" > /dev/null
export MUTANT_DIR=$work/rtl

# expected outcome of each task, where a control or a port trace ends in a
# counterexample to show that the same set-up can fail
tasks="
mutant_25 proof PASS
mutant_25 ports FAIL
mutant_25 control FAIL
mutant_94 proof PASS
mutant_94 ports FAIL
mutant_94 control FAIL
mutant_97 proof PASS
mutant_97 control FAIL
mutant_107 lemma PASS
mutant_107 proof PASS
mutant_107 control FAIL
"

failed=0
start=$SECONDS
printf '%-11s %-11s %-9s %-9s %s\n' mutant task expected status seconds

while read -r name task expected; do
  [ -n "$name" ] || continue
  begin=$SECONDS
  timeout 600 sby -f --prefix "$work/$name" "$here/$name.sby" "$task" > "$work/${name}_$task.log" 2>&1 || true
  status=$(cut -d' ' -f1 "$work/${name}_$task/status" 2>/dev/null || true)
  status=${status:-ERROR}
  printf '%-11s %-11s %-9s %-9s %d\n' "$name" "$task" "$expected" "$status" $((SECONDS - begin))
  if [ "$status" != "$expected" ]; then
    failed=1
  fi
done <<< "$tasks"

# the blocks behind the gate read dep_channel only through dep_valid && dep_commit
begin=$SECONDS
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rru.json"))["files"]))')
macros=$(python3 -c 'import json; print(" ".join("tb/macros/%s.v" % name for name in json.load(open("designs/rru.json"))["macros"]))')
if yosys -p "read_verilog -lib $macros; read_slang --top rru --ignore-assertions $files; script $here/departures.ys" > "$work/departures.log" 2>&1; then
  status=PASS
else
  status=FAIL
  failed=1
fi
printf '%-11s %-11s %-9s %-9s %d\n' rru departures PASS "$status" $((SECONDS - begin))

echo "logs and traces in $work, $((SECONDS - start)) s in all"
if [ $failed -ne 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS"
