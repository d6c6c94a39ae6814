#!/usr/bin/env bash
# Every bench run of the top's sign-off configuration, on the 8- and 32-lane builds.
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(python3 -c 'import json; d = json.load(open("designs/cws_top.json")); print(" ".join(d["files"]))')
models="rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x128.sv tb/cells/ICGx1_ASAP7_75t_R.sv"
mapfile -t runs < <(python3 -c 'import json; d = json.load(open("designs/cws_top.json")); print("\n".join(d["bench"]["plusargs"]))')
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL  no bench runs in designs/cws_top.json"
  exit 1
fi

status=0
for lanes in 8 32; do
  out=build/lanes/$lanes
  mkdir -p "$out"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O1 -j 4 --threads 1 \
      +define+CWS_LANES=$lanes --top-module cws_tb --Mdir "$out/obj" $files $models tb/cws_tb.sv > "$out/build.log" 2>&1; then
    echo "FAIL  lanes=$lanes: build failed, see $out/build.log"
    status=1
    continue
  fi
  for run in "${runs[@]}"; do
    log="$out/$(echo "$run" | tr -d '+' | tr ' =' '__').log"
    # a run that hangs fails
    timeout 300 "$out/obj/Vcws_tb" $run +lanes=$lanes +period_ns=0.892 > "$log" 2>&1 || true
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    if [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
      echo "pass  lanes=$lanes $run"
    else
      echo "FAIL  lanes=$lanes $run: ${last:-no verdict}, see $log"
      status=1
    fi
  done
done
exit $status
