#!/usr/bin/env bash
# The clock tree check must fail on the placed partition, which has no tree, and on a missing
# database, and must find the tree in the partition's database after clock tree synthesis.
set -uo pipefail
cd "$(dirname "$0")/.."

partition=build/flow/results/asap7/cws_partition/base
built=${CTS_ODB:-$partition/4_cts.odb}
out=build/timing_scripts/clock_tree_test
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

# no tree
if LEVEL=cws_partition ODB=$partition/3_place.odb OUT=$out/placed \
    openroad -no_init -exit scripts/clock_tree.tcl > "$out/placed.log" 2>&1; then
  echo "FAIL  clock_tree passed a database without a clock tree"
  status=1
fi
for corner in slow fast typ; do
  expect "$out/placed.log" "^FAIL  $corner/clk/tree "
done
expect "$out/placed.log" "^FAIL clock_tree: cws_partition "

# no database
if LEVEL=cws_partition ODB=$out/none.odb OUT=$out/none \
    openroad -no_init -exit scripts/clock_tree.tcl > "$out/none.log" 2>&1; then
  echo "FAIL  clock_tree passed a missing database"
  status=1
fi
expect "$out/none.log" "^FAIL  slow/inputs +missing: $out/none.odb"

# a built tree is found; its targets are the check's own business here
if [ -f "$built" ]; then
  LEVEL=cws_partition ODB=$built OUT=$out/built \
    openroad -no_init -exit scripts/clock_tree.tcl > "$out/built.log" 2>&1
  for corner in slow fast typ; do
    expect "$out/built.log" "^pass  $corner/clk/tree "
  done
  grep -E '^(PASS|FAIL) clock_tree' "$out/built.log" | sed 's/^/note  built tree: /'

  # a skew target that no tree meets
  if SKEW_LIMIT_PS=5 LEVEL=cws_partition ODB=$built OUT=$out/tight \
      openroad -no_init -exit scripts/clock_tree.tcl > "$out/tight.log" 2>&1; then
    echo "FAIL  clock_tree passed a 5 ps skew target"
    status=1
  fi
  expect "$out/tight.log" "^FAIL  slow/clk/registers .*limit 5"
else
  echo "FAIL  $built not there: tree detection on a built tree not run"
  status=1
fi

# the top's partitions against a window that no tree meets
top=build/flow_top/results/asap7/cws_top/base
top_odb=$top/6_final.odb
top_spef=$top/6_final.spef
if [ ! -f "$top_odb" ]; then
  top_odb=$top/4_cts.odb
  top_spef=
fi
if [ -f "$top_odb" ]; then
  if PARTITION_WINDOW_PS=0.1 LEVEL=cws_top ODB=$top_odb SPEF=$top_spef OUT=$out/top_tight \
      openroad -no_init -exit scripts/clock_tree.tcl > "$out/top_tight.log" 2>&1; then
    echo "FAIL  clock_tree passed a 0.1 ps window for the partitions"
    status=1
  fi
  expect "$out/top_tight.log" "^FAIL  slow/clk/u_partition[0-3] .*limit 0.1"
else
  echo "FAIL  no top database after the clock tree: the partition window was not tested"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "PASS test_clock_tree"
else
  echo "FAIL test_clock_tree: see $out"
fi
exit $status
