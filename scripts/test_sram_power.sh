#!/usr/bin/env bash
# The SRAM power check must pass on the sign-off runs and fail on a copy with one SRAM at half
# its clock power and on one that lost an SRAM.
# SRAM_RUNS="folders" SRAM_ARGS="--config TOML --count MASTER=N" scripts/test_sram_power.sh
set -euo pipefail
cd "$(dirname "$0")/.."

runs=${SRAM_RUNS:-"build/signoff/cws_partition build/signoff/cws_top"}
args=${SRAM_ARGS:-}
out=build/power_scripts/test_sram_power
rm -rf $out
mkdir -p $out

if ! python3 scripts/sram_power.py $runs $args > $out/clean.log; then
  echo "FAIL  sram_power fails on the runs themselves, see $out/clean.log"
  exit 1
fi

# copies of the first run
first=${runs%% *}
for name in halved lost; do
  mkdir -p $out/$name/power
  cp $first/report.json $out/$name/
done
awk -F'\t' -v OFS='\t' '!done && $2 ~ /^fakeram/ { $3 = $3 / 2; done = 1 } { print }' \
  $first/power/instances.tsv > $out/halved/power/instances.tsv
awk -F'\t' '!done && $2 ~ /^fakeram/ { done = 1; next } { print }' \
  $first/power/instances.tsv > $out/lost/power/instances.tsv

if python3 scripts/sram_power.py $out/halved $args > $out/halved.log; then
  echo "FAIL  sram_power passed an SRAM at half its clock power, see $out/halved.log"
  exit 1
fi
if ! grep -q "^FAIL  .*planned" $out/halved.log; then
  echo "FAIL  the halved SRAM was not reported, see $out/halved.log"
  exit 1
fi
if python3 scripts/sram_power.py $out/lost $args > $out/lost.log; then
  echo "FAIL  sram_power passed a run that lost an SRAM, see $out/lost.log"
  exit 1
fi
if ! grep -q "^FAIL  .*instances (planned" $out/lost.log; then
  echo "FAIL  the lost SRAM was not reported, see $out/lost.log"
  exit 1
fi
echo "pass  sram_power passes the runs, and fails on a halved and on a lost SRAM"
