#!/usr/bin/env bash
# The reset X check must pass the RTL after a warm reset and fail on a copy where one register lost its reset.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/sim_scripts/reset_xsim_fault
rm -rf "$work"
mkdir -p "$work"

if ! python3 scripts/reset_xsim.py --designs rtl --sequences warm --out "$work/clean" > "$work/clean.log" 2>&1; then
  echo "FAIL  the reset X check fails on the RTL itself, see $work/clean.log"
  echo "FAIL test_reset_xsim: no clean reference"
  exit 1
fi

# the collector's output valid keeps whatever it powered up with
cp -r rtl "$work/rtl"
if ! patch -s -p1 -d "$work" > "$work/patch.log" 2>&1 <<'PATCH'
--- a/rtl/cws_result_collector.sv
+++ b/rtl/cws_result_collector.sv
@@ -129,7 +129,6 @@
       read_ptr_q <= 3'd0;
       write_ptr_q <= 3'd0;
       fill_q <= 4'd0;
-      out_valid_q <= 1'b0;
       result_taken_o <= 1'b0;
     end else begin
       if (from_queue) begin
PATCH
then
  echo "FAIL  the fault no longer applies to rtl/, see $work/patch.log"
  echo "FAIL test_reset_xsim: cannot plant the fault"
  exit 1
fi

if python3 scripts/reset_xsim.py --rtl-dir "$work/rtl" --designs rtl --sequences warm --out "$work/faulty" \
    > "$work/faulty.log" 2>&1; then
  echo "FAIL  the reset X check passed an RTL copy with a lost reset, see $work/faulty.log"
  echo "FAIL test_reset_xsim: lost reset not caught"
  exit 1
fi
for pattern in '^FAIL  rtl warm: ports .*m_axis_tvalid X' '^FAIL  rtl warm: internal .*u_collector\.out_valid_q'; do
  if ! grep -Eq "$pattern" "$work/faulty.log"; then
    echo "FAIL  the reset X check failed, but without the line $pattern, see $work/faulty.log"
    echo "FAIL test_reset_xsim: wrong failure"
    exit 1
  fi
done
grep -E '^FAIL  ' "$work/faulty.log"
echo "pass  the lost reset of u_collector.out_valid_q shows on m_axis_tvalid and in the register list"
echo "PASS test_reset_xsim"
