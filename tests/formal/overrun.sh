#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/formal/overrun}
rm -rf "$work"
mkdir -p "$work"

# sources, and a copy of vit_tbu with the run start ahead of the set
for name in mzd_pkg crg_clock_gate vit_tbu; do
  cp "$root/rtl/$name.sv" "$work/"
done
cp "$root/tb/models/sg13g2_slgcp_1.v" "$root/tests/formal/overrun_check.sv" "$root/tests/formal/overrun.sby" "$work/"
sed -e "/^    end else if (ring_over_set) begin\$/,/^    end\$/{
s/(ring_over_set)/(START)/; s/(run_start)/(ring_over_set)/; s/(START)/(run_start)/
s/1'b1;/1'bX;/; s/1'b0;/1'b1;/; s/1'bX;/1'b0;/
}" "$root/rtl/vit_tbu.sv" > "$work/vit_tbu_reversed.sv"
changed=$(diff "$root/rtl/vit_tbu.sv" "$work/vit_tbu_reversed.sv" | grep -c '^[<>]' || true)
if [ "$changed" != 4 ]; then
  echo "overrun: the reversed copy of vit_tbu moves $changed lines, not 2 out and 2 in"
  exit 1
fi

# at both depths rtl and reach must pass, and reversed must fail at set_wins
status=0
cd "$work"
for task in rtl reach reversed rtl_deep reach_deep reversed_deep; do
  timeout 120 sby -f overrun.sby "$task" > "$task.log" 2>&1 || true
  result=$(cat "overrun_$task/status" 2>/dev/null | cut -d' ' -f1 || true)
  expected=PASS
  [ "${task%_deep}" = reversed ] && expected=FAIL
  echo "overrun: $task ${result:-NONE} (expected $expected)"
  [ "$result" = "$expected" ] || status=1
done
for task in reversed reversed_deep; do
  grep -h 'failed assertion\|counterexample trace' "$task.log" | sed 's/^SBY *[0-9:]* //' || true
  if ! grep -q 'failed assertion.*set_wins' "$task.log"; then
    echo "overrun: $task does not fail at set_wins"
    status=1
  fi
done
exit $status
