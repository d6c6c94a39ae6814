#!/usr/bin/env bash
# The scan shift check must fail on a copy of the partition netlist with one SI pin reconnected.
# NETLIST=... picks another stitched partition netlist than the final one.
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${NETLIST:-build/flow/results/asap7/cws_partition/base/6_final.v}
work=build/sim_scripts/scan_shift_fault
rm -rf "$work"
mkdir -p "$work"

if ! python3 scripts/scan_shift/break_chain.py "$netlist" "$work/broken.v" --chain 0 > "$work/break.log" 2>&1; then
  echo "FAIL  no broken copy of $netlist: $(tail -1 "$work/break.log")"
  echo "FAIL test_scan_shift: cannot plant the fault"
  exit 1
fi
cat "$work/break.log"

if python3 scripts/scan_shift.py --level partition --partition-netlist "$work/broken.v" --out "$work/run" \
    > "$work/check.log" 2>&1; then
  echo "FAIL  the scan shift check passed a netlist with a bypassed flop, see $work/check.log"
  echo "FAIL test_scan_shift: broken chain not caught"
  exit 1
fi
if ! grep -Eq '^FAIL  partition flops on chains' "$work/check.log"; then
  echo "FAIL  the scan shift check failed, but not on the flop count, see $work/check.log"
  echo "FAIL test_scan_shift: wrong failure"
  exit 1
fi
grep -E '^(FAIL|pass)  partition (chain 0 |flops)' "$work/check.log"
echo "pass  the bypassed flop shows in the sum of chain delays"
echo "PASS test_scan_shift"
