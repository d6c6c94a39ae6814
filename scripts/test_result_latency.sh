#!/usr/bin/env bash
# The latency check must fail on an RTL copy with one more register stage in the result path.
set -euo pipefail
cd "$(dirname "$0")/.."

work=build/sim_scripts/result_latency_fault
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"

# the collector takes the partitions' results one edge late
if ! patch -s -p1 -d "$work" > "$work/patch.log" 2>&1 <<'PATCH'
--- a/rtl/cws_result_collector.sv
+++ b/rtl/cws_result_collector.sv
@@ -59,14 +59,24 @@
     result_beat = {7'd0, entry.malformed, entry.cost, entry.cand, sign, wedge, kind, entry.size, entry.seq};
   endfunction
 
-  // incoming results
+  // incoming results, one stage late
+  logic [3:0]                 late_valid_q;
+  logic [3:0][5:0]            late_cand_q;
+  logic [3:0][COST_W-1:0]     late_cost_q;
+
+  always_ff @(posedge clk_i) begin
+    late_valid_q <= rst_ni ? result_valid_i : 4'd0;
+    late_cand_q <= result_cand_i;
+    late_cost_q <= result_cost_i;
+  end
+
   logic [3:0]         arrive;
   entry_t [3:0]       incoming;
   logic [2:0]         arrivals;
 
   for (genvar part = 0; part < 4; part++) begin : gen_incoming
-    assign arrive[part] = result_valid_i[part] && slot_mask_i[part];
-    assign incoming[part] = {slot_malformed_i[part], result_cost_i[part], result_cand_i[part], slot_size_i, slot_seq_i + 16'(part)};
+    assign arrive[part] = late_valid_q[part] && slot_mask_i[part];
+    assign incoming[part] = {slot_malformed_i[part], late_cost_q[part], late_cand_q[part], slot_size_i, slot_seq_i + 16'(part)};
   end
 
   assign arrivals = 3'(arrive[0]) + 3'(arrive[1]) + 3'(arrive[2]) + 3'(arrive[3]);
PATCH
then
  echo "FAIL  the fault no longer applies to rtl/, see $work/patch.log"
  echo "FAIL test_result_latency: cannot plant the fault"
  exit 1
fi

if python3 scripts/result_latency.py --rtl-dir "$work/rtl" --out "$work/run" --runs +test=sizes > "$work/check.log" 2>&1; then
  echo "FAIL  the latency check passed an RTL copy with an extra result stage, see $work/check.log"
  echo "FAIL test_result_latency: planted stage not caught"
  exit 1
fi
if ! grep -Eq '^FAIL  partition 3 +max 16 edges from the bank read, 17 from the codebook read' "$work/check.log"; then
  echo "FAIL  the latency check failed, but not on the planted stage, see $work/check.log"
  echo "FAIL test_result_latency: wrong failure"
  exit 1
fi
grep -E '^FAIL  partition' "$work/check.log"
echo "pass  the extra result stage shows as 17 edges from the codebook read"
echo "PASS test_result_latency"
