#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/formal/take_ack}
rm -rf "$work"
mkdir -p "$work"

# sources, and the survivor as its own copy of hif_host and hif_port
for name in crg_clock_gate crg_test_mux crg_sync2 crg_reset hif_host hif_core hif_port; do
  cp "$root/rtl/$name.sv" "$work/"
done
cp "$root/tb/models/sg13g2_slgcp_1.v" "$root/tb/models/sg13g2_mux2_1.v" "$root/tests/formal/take_ack_miter.sv" \
    "$root/tests/formal/take_ack.sby" "$work/"
sed -e 's/^module hif_host #(/module hif_host_mutant #(/' \
    -e "s/assign take_ack = (state == REQUEST) \&\& /assign take_ack = ({state[2], 1'b0, state[0]} == REQUEST) \&\& /" \
    "$root/rtl/hif_host.sv" > "$work/hif_host_mutant.sv"
sed -e 's/^module hif_port #(/module hif_port_mutant #(/' -e 's/^  hif_host #(/  hif_host_mutant #(/' \
    "$root/rtl/hif_port.sv" > "$work/hif_port_mutant.sv"
for name in hif_host hif_port; do
  changed=$(diff "$root/rtl/$name.sv" "$work/${name}_mutant.sv" | grep -c '^>' || true)
  if [ "$changed" != 2 ]; then
    echo "take_ack: the mutant copy of $name changes $changed lines, not 2"
    exit 1
  fi
done

# defined, legal and reach must pass, and undefined must find the difference
status=0
cd "$work"
for task in defined legal undefined reach; do
  timeout 1800 sby -f take_ack.sby "$task" > "$task.log" 2>&1 || true
  result=$(cat "take_ack_$task/status" 2>/dev/null | cut -d' ' -f1 || true)
  expected=PASS
  [ "$task" = undefined ] && expected=FAIL
  echo "take_ack: $task ${result:-NONE} (expected $expected)"
  [ "$result" = "$expected" ] || status=1
done
grep -h 'failed assertion\|counterexample trace' undefined.log | sed 's/^SBY *[0-9:]* //' || true
exit $status
