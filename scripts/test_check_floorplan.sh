#!/usr/bin/env bash
# The floorplan check must fail on copies of the databases with planted faults, each in its own item.
# LEVELS narrows the levels tested (CI places the partition only).
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/check_floorplan
levels=${LEVELS:-cws_partition cws_top}
partition=build/flow/results/asap7/cws_partition/base
top=build/flow_top/results/asap7/cws_top/base
mkdir -p $out

# The routed checks run on the final database once it exists, and on the
# placed one before that: its netlist is stitched and it holds no wires, so
# only the planted ones are seen.
newest() {
  if [ -f "$1/6_final.odb" ]; then echo "$1/6_final.odb"; else echo "$1/3_place.odb"; fi
}

# expect NAME LEVEL STAGE ODB CONFIG PATTERN...: every pattern must match a FAIL line
expect() {
  local name=$1 level=$2 stage=$3 odb=$4 config=$5
  shift 5
  if ! LEVEL=$level STAGE=$stage ODB=$odb OUT=$out/$name.odb \
      openroad -no_init -exit scripts/floorplan_faults.tcl > $out/$name.plant.log 2>&1; then
    echo "FAIL  $name: faults could not be planted in $odb, see $out/$name.plant.log"
    exit 1
  fi
  if LEVEL=$level STAGE=$stage ODB=$out/$name.odb CONFIG=$config \
      openroad -no_init -exit scripts/check_floorplan.tcl > $out/$name.log 2>&1; then
    echo "FAIL  $name: the floorplan check passed a database with planted faults"
    exit 1
  fi
  for pattern in "$@"; do
    if ! grep -Eq "^FAIL  $pattern" $out/$name.log; then
      echo "FAIL  $name: no failure matching '$pattern' in $out/$name.log"
      exit 1
    fi
  done
  echo "pass  $name: $# planted faults reported, on $odb"
}

if [[ " $levels " == *" cws_partition "* ]]; then
  expect partition_place cws_partition place $partition/3_place.odb flow/cws_partition/config.mk \
    'macros ' 'keepout_cells ' 'pins '

  expect partition_route cws_partition route "$(newest $partition)" flow/cws_partition/config.mk \
    'keepout_cells ' 'keepout_wires .*planted_fault:M1' 'signal_layers .*planted_fault' \
    'scan_chain\[0\] +[0-9]{4,} flip-flops.*ends on scan_out\[2\]' 'scan_chain\[5\] .*2 next stages' \
    'scan_chains ' 'scan_coverage '
fi

if [[ " $levels " == *" cws_top "* ]]; then
  expect top_place cws_top place $top/3_place.odb flow/cws_top/config.mk \
    'outline ' 'partitions .*south row is not level' 'channels ' 'channel_cells ' \
    'codebook .*pins away from the centre' 'pins .*s_axis'

  expect top_route cws_top route "$(newest $top)" flow/cws_top/config.mk \
    'signal_layers .*planted_fault' 'scan_chain\[0\] .*2 next stages after scan_in\[0\]' 'scan_chains '
fi

echo "pass  the floorplan check reports each planted fault ($levels)"
