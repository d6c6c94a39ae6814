#!/usr/bin/env bash
# Flat timing must fail on a missing partition SPEF, on the top read with the partition's SPEF,
# and on a clock tightened to half its period. Routed files are used once both levels have them.
set -uo pipefail
cd "$(dirname "$0")/.."

top=build/flow_top/results/asap7/cws_top/base
partition=build/flow/results/asap7/cws_partition/base
if [ -f $top/6_final.spef ] && [ -f $partition/6_final.spef ]; then
  stage=final
  partition_spef=$partition/6_final.spef
else
  stage=place
  partition_spef=build/timing_scripts/flat/placed/cws_partition.spef
fi
out=build/timing_scripts/flat_test
mkdir -p "$out"
status=0

expect() {
  local log=$1; shift
  if grep -qE "$@" "$log"; then
    echo "pass  $log: $*"
  else
    echo "FAIL  $log: no match for $*"
    status=1
  fi
}

# Each run times the functional mode at SS only.
run() {
  local name=$1; shift
  if env "$@" STAGE=$stage MODES=func CORNERS=slow OUT=$out/$name scripts/flat_timing.sh > "$out/$name.log" 2>&1; then
    echo "FAIL  flat_timing passed with $name"
    status=1
  fi
  expect "$out/$name.log" '^FAIL flat_timing: '
}

# missing partition SPEF
run missing_spef PARTITION_SPEF=$out/none.spef
expect "$out/missing_spef.log" '^FAIL  func/slow/inputs +missing: partition_spef'

# the top annotated from the partition's SPEF (the run before has written the placed SPEF)
run wrong_spef TOP_SPEF=$partition_spef
expect "$out/wrong_spef.log" '^FAIL  func/slow/spef .*not in the netlist'
expect "$out/wrong_spef.log" '^FAIL  func/slow/annotation '

# clk at 446 ps, which takes at least 400 ps off the worst setup slack
sed -E 's/^(create_clock -name clk -period )892 /\1446 /' constraints/cws_top.func.sdc > "$out/tight.sdc"
run tight_clock FUNC_SDC=$out/tight.sdc
expect "$out/tight_clock.log" '^pass  func/slow/clocks +clk 446 ps'
expect "$out/tight_clock.log" '^FAIL  func/slow/setup +WNS -([4-9][0-9]{2}|[0-9]{4,})\.'

if [ $status -eq 0 ]; then
  echo "PASS test_flat_timing ($stage)"
else
  echo "FAIL test_flat_timing: see $out"
fi
exit $status
