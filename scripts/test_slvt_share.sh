#!/usr/bin/env bash
# The SLVT share must count a hierarchical netlist as its flat database does, and fail on a
# netlist turned all SLVT.
set -euo pipefail
cd "$(dirname "$0")/.."

partition=build/flow/results/asap7/cws_partition/base
top=build/flow_top/results/asap7/cws_top/base
out=build/power_scripts/test_slvt_share
rm -rf $out
mkdir -p $out

newest() {
  if [ -f "$1/6_final.v" ]; then echo "$1/6_final.v"; else echo "$1/1_2_yosys.v"; fi
}

# the synthesised netlist and its database hold the same cells
PARTITION=$partition/1_2_yosys.v TOP=$top/1_2_yosys.v tclsh scripts/slvt_share.tcl > $out/netlist.log || true
PARTITION=$partition/1_synth.odb TOP=$top/1_synth.odb openroad -no_init -exit scripts/slvt_share.tcl 2>&1 \
  | grep -E '^(pass|FAIL)' > $out/database.log || true
if ! grep -q '^pass  cws_partition' $out/netlist.log || ! diff <(grep -E '^(pass|FAIL)  ' $out/netlist.log) \
    <(grep -E '^(pass|FAIL)  ' $out/database.log) > $out/counts.diff; then
  echo "FAIL  the netlist and the database counts differ, see $out/counts.diff"
  exit 1
fi

# the newest netlists, and the partition's with every cell SLVT
PARTITION=$(newest $partition) TOP=$(newest $top) tclsh scripts/slvt_share.tcl > $out/newest.log || true
sed -E 's/_ASAP7_75t_(R|L|SRAM)( |$)/_ASAP7_75t_SL\2/' $(newest $partition) > $out/all_slvt.v
if PARTITION=$out/all_slvt.v TOP=$(newest $top) tclsh scripts/slvt_share.tcl > $out/all_slvt.log; then
  echo "FAIL  slvt_share passed a partition of SLVT cells only, see $out/all_slvt.log"
  exit 1
fi
for name in 'cws_partition' 'cws_top whole'; do
  if ! grep -q "^FAIL  $name" $out/all_slvt.log; then
    echo "FAIL  $name was not reported over the limit, see $out/all_slvt.log"
    exit 1
  fi
done

# a missing netlist
if PARTITION=$out/none.v tclsh scripts/slvt_share.tcl > $out/missing.log; then
  echo "FAIL  slvt_share passed with no netlist"
  exit 1
fi
echo "pass  slvt_share counts netlist and database alike, and fails on an all-SLVT partition and a missing netlist"
