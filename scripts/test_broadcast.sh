#!/usr/bin/env bash
# The broadcast check must find the top's broadcast clean and fail on a copy with planted faults
# (a NAND, a register, an extra inverter and two swapped bits) and on a tightened budget.
set -uo pipefail
cd "$(dirname "$0")/.."

top=build/flow_top/results/asap7/cws_top/base
odb=${ODB:-$( [ -f $top/6_final.odb ] && echo $top/6_final.odb || echo $top/3_place.odb )}
spef=""
if [ "$(basename "$odb")" = 6_final.odb ]; then spef=$top/6_final.spef; fi
out=build/timing_scripts/broadcast_test
mkdir -p "$out"
status=0

check() {
  local log=$1; shift
  if grep -q "$@" "$log"; then
    echo "pass  $log: $*"
  else
    echo "FAIL  $log: no match for $*"
    status=1
  fi
}

# the database as it stands; its verdict is the check's own business here
ODB=$odb SPEF=$spef OUT=$out/good openroad -no_init -exit scripts/broadcast.tcl > "$out/good.log" 2>&1
for index in 0 1 2 3; do
  check "$out/good.log" -E "^pass  u_partition$index/structure "
done
grep -E '^(PASS|FAIL) broadcast' "$out/good.log" | sed "s|^|note  $odb: |"

# planted faults, in a copy named as a placed database so that clocks stay ideal
cat > "$out/plant.tcl" <<'EOF'
read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]

proc pin_of {partition bit} {
  global block
  return [[$block findInst $partition] findITerm "wedge_mask\[$bit\]"]
}

proc place_at {inst iterm} {
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# a cell between the broadcast net and one partition pin; inputs named in feed
proc insert {partition bit cell name feed} {
  global db block
  set iterm [pin_of $partition $bit]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  set out [odb::dbNet_create $block ${name}_y]
  $iterm disconnect
  $iterm connect $out
  foreach term [$inst getITerms] {
    set port [[$term getMTerm] getName]
    if {[$term isOutputSignal]} {
      $term connect $out
    } elseif {[dict exists $feed $port]} {
      set source [dict get $feed $port]
      $term connect [expr {$source eq "net" ? $net : $source}]
    }
  }
  place_at $inst $iterm
}

insert u_partition1 7 NAND2x1_ASAP7_75t_R planted_nand {A net B net}
insert u_partition3 3 INVx1_ASAP7_75t_R planted_inverter {A net}
set launch [$block findInst {u_codebook/wedge_mask_o\[9\]$_DFF_P_}]
set clock_net [[$launch findITerm CLK] getNet]
insert u_partition2 9 DFFHQNx1_ASAP7_75t_R planted_register [list D net CLK $clock_net]

# bits 10 and 11 of u_partition0 swapped
set low [pin_of u_partition0 10]
set high [pin_of u_partition0 11]
set low_net [$low getNet]
set high_net [$high getNet]
$low disconnect
$high disconnect
$low connect $high_net
$high connect $low_net

write_db $::env(OUT)
EOF
if ! ODB=$odb OUT=$out/3_faults.odb openroad -no_init -exit "$out/plant.tcl" > "$out/plant.log" 2>&1; then
  echo "FAIL  faults not planted, see $out/plant.log"
  exit 1
fi
if ODB=$out/3_faults.odb OUT=$out/faults openroad -no_init -exit scripts/broadcast.tcl > "$out/faults.log" 2>&1; then
  echo "FAIL  broadcast passed a database with planted faults"
  status=1
fi
check "$out/faults.log" -E '^FAIL  u_partition1/structure .*bit 7: logic gate planted_nand'
check "$out/faults.log" -E '^FAIL  u_partition2/structure .*bit 9: register planted_register'
check "$out/faults.log" -E '^FAIL  u_partition3/structure .*bit 3: inverted'
check "$out/faults.log" -E '^FAIL  u_partition0/structure .*bit 10: driven by broadcast bit 11'
check "$out/faults.log" -E '^FAIL broadcast: '

# budget cut to 300 ps in copies of the partition's SDC and limits
sed -E 's/(-max )540( \[get_ports wedge_mask)/\1300\2/' constraints/cws_partition.func.sdc > "$out/tight.sdc"
sed -E '/name = "wedge_mask\*"/,/input_ns/ s/0\.54\]/0.30]/' signoff/cws_partition.toml > "$out/tight.toml"
if ODB=$odb SPEF=$spef PARTITION_SDC=$out/tight.sdc PARTITION_CONFIG=$out/tight.toml OUT=$out/tight \
    openroad -no_init -exit scripts/broadcast.tcl > "$out/tight.log" 2>&1; then
  echo "FAIL  broadcast passed a 300 ps budget"
  status=1
fi
check "$out/tight.log" -E '^pass  budget +300 ps'
check "$out/tight.log" -E '^FAIL  u_partition[0-3]/timing .*budget 300 ps'

if [ $status -eq 0 ]; then
  echo "PASS test_broadcast"
else
  echo "FAIL test_broadcast: see $out"
fi
exit $status
