# cws_top: macros, modes, ports, crossings and power sources, shared by the
# routed top and its functional ECO

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# the hardened partition, by its routed abstract, GDS and timing views
[[macro]]
name = "cws_partition"
gds = "$partition_work/results/asap7/cws_partition/eco/6_final.gds"
lef = "build/flow_top/results/asap7/cws_partition/base/cws_partition.lef"
lib = { slow = "build/flow_top/results/asap7/cws_partition/base/cws_partition_slow.lib", typical = "build/flow_top/results/asap7/cws_partition/base/cws_partition_typ.lib", fast = "build/flow_top/results/asap7/cws_partition/base/cws_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cws_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cws_top.shift.sdc"]

# ports that the interface fixes or leaves unused
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "the result beat's bits 63:57 are reserved and read 0 by the interface's result format"

[[allow]]
what = "constant_output"
names = ["apb_prdata[23]", "apb_prdata[31]"]
reason = "no register has these bits: the codebook window words hold 7-bit weights at bits 8*j+6:8*j and read 0 elsewhere"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the two low address bits select nothing"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[23]", "apb_pwdata[31]"]
reason = "no register stores these bits: the codebook window words hold 7-bit weights at bits 8*j+6:8*j"

# crossings between clk and pclk, by the specification's clocks, resets and test
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req_q", "u_apb_regs.window_req_q", "u_apb_regs.size_clear_q"]
gated_by = ["u_apb_regs.u_core_reset_sync.stage_q"]
reason = "four-phase requests, and the SIZE_ERROR clear toggle, through a two-stage synchroniser behind cws_sync, masked by the core reset as pclk sees it, so that a core that leaves a short rst_n before a request is withdrawn or the toggle is reset takes neither"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.u_core_reset_sync.stage_q[1]"]
to = ["u_apb_regs.u_sync_to_clk.stage_q"]
reason = "the core reset as pclk sees it masks the commit and window requests and the clear toggle ahead of the core's synchroniser: it asserts with rst_n, while the core's own reset holds that synchroniser, and releases two pclk edges after rst_n rises, when both requests have been withdrawn and the toggle reset, so its release makes no edge at the synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.enable_q", "u_apb_regs.size_error_q", "u_codebook.window_ack_o", "u_sequencer.commit_ack_o", "u_sequencer.stopped_o"]
reason = "single control bits and four-phase acknowledges, each through a two-stage synchroniser behind cws_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage_q"]
reason = "APB reset synchroniser: asserts with presetn, releases after two pclk edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_regs.u_core_reset_sync.stage_q", "u_core_reset_sync.stage_q"]
reason = "core reset synchronisers: asserts with rst_n, releases after two edges of clk, and of pclk for the CORE_RESET flag"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.gen_rate[*].rate_q"]
to = ["u_sequencer.gen_set[*].rates_q"]
reason = "the staged rate set is frozen while the commit request is up and is copied only after the core sees that request through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.window_data_o", "u_apb_regs.window_row_o"]
to = ["u_codebook.gen_sram[*].u_sram.u_macro.wd_in", "u_codebook.gen_sram[*].u_sram.u_macro.addr_in", "u_codebook.gen_sram[*].u_sram.u_macro.ce_in"]
reason = "the window row and data are held while the window request is up and are written only after the core sees that request through its synchroniser"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# test ports: the outside's share of a chain end, with the partition's budget
# at its own scan pins (specification, port budgets across the levels)
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# functional ports keep their budgets in shift mode
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# each bump as its pad footprint on the five straps under it, from flow/cws_top/bump_plan.py --toml
# peak load: the sustained run's steady state, all partitions searching 8x8 blocks with loads alongside
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
sources.VDD = [
  ["M9", 9.750, 21.000],
  ["M9", 9.750, 24.500],
  ["M9", 9.750, 28.000],
  ["M9", 9.750, 31.500],
  ["M9", 9.750, 35.000],
  ["M9", 12.875, 21.000],
  ["M9", 12.875, 24.500],
  ["M9", 12.875, 28.000],
  ["M9", 12.875, 31.500],
  ["M9", 12.875, 35.000],
  ["M9", 16.000, 21.000],
  ["M9", 16.000, 24.500],
  ["M9", 16.000, 28.000],
  ["M9", 16.000, 31.500],
  ["M9", 16.000, 35.000],
  ["M9", 19.125, 21.000],
  ["M9", 19.125, 24.500],
  ["M9", 19.125, 28.000],
  ["M9", 19.125, 31.500],
  ["M9", 19.125, 35.000],
  ["M9", 22.250, 21.000],
  ["M9", 22.250, 24.500],
  ["M9", 22.250, 28.000],
  ["M9", 22.250, 31.500],
  ["M9", 22.250, 35.000],
  ["M9", 9.750, 71.000],
  ["M9", 9.750, 74.500],
  ["M9", 9.750, 78.000],
  ["M9", 9.750, 81.500],
  ["M9", 9.750, 85.000],
  ["M9", 12.875, 71.000],
  ["M9", 12.875, 74.500],
  ["M9", 12.875, 78.000],
  ["M9", 12.875, 81.500],
  ["M9", 12.875, 85.000],
  ["M9", 16.000, 71.000],
  ["M9", 16.000, 74.500],
  ["M9", 16.000, 78.000],
  ["M9", 16.000, 81.500],
  ["M9", 16.000, 85.000],
  ["M9", 19.125, 71.000],
  ["M9", 19.125, 74.500],
  ["M9", 19.125, 78.000],
  ["M9", 19.125, 81.500],
  ["M9", 19.125, 85.000],
  ["M9", 22.250, 71.000],
  ["M9", 22.250, 74.500],
  ["M9", 22.250, 78.000],
  ["M9", 22.250, 81.500],
  ["M9", 22.250, 85.000],
  ["M9", 9.750, 121.000],
  ["M9", 9.750, 124.500],
  ["M9", 9.750, 128.000],
  ["M9", 9.750, 131.500],
  ["M9", 9.750, 135.000],
  ["M9", 12.875, 121.000],
  ["M9", 12.875, 124.500],
  ["M9", 12.875, 128.000],
  ["M9", 12.875, 131.500],
  ["M9", 12.875, 135.000],
  ["M9", 16.000, 121.000],
  ["M9", 16.000, 124.500],
  ["M9", 16.000, 128.000],
  ["M9", 16.000, 131.500],
  ["M9", 16.000, 135.000],
  ["M9", 19.125, 121.000],
  ["M9", 19.125, 124.500],
  ["M9", 19.125, 128.000],
  ["M9", 19.125, 131.500],
  ["M9", 19.125, 135.000],
  ["M9", 22.250, 121.000],
  ["M9", 22.250, 124.500],
  ["M9", 22.250, 128.000],
  ["M9", 22.250, 131.500],
  ["M9", 22.250, 135.000],
  ["M9", 9.750, 171.000],
  ["M9", 9.750, 174.500],
  ["M9", 9.750, 178.000],
  ["M9", 9.750, 181.500],
  ["M9", 9.750, 185.000],
  ["M9", 12.875, 171.000],
  ["M9", 12.875, 174.500],
  ["M9", 12.875, 178.000],
  ["M9", 12.875, 181.500],
  ["M9", 12.875, 185.000],
  ["M9", 16.000, 171.000],
  ["M9", 16.000, 174.500],
  ["M9", 16.000, 178.000],
  ["M9", 16.000, 181.500],
  ["M9", 16.000, 185.000],
  ["M9", 19.125, 171.000],
  ["M9", 19.125, 174.500],
  ["M9", 19.125, 178.000],
  ["M9", 19.125, 181.500],
  ["M9", 19.125, 185.000],
  ["M9", 22.250, 171.000],
  ["M9", 22.250, 174.500],
  ["M9", 22.250, 178.000],
  ["M9", 22.250, 181.500],
  ["M9", 22.250, 185.000],
  ["M9", 9.750, 221.000],
  ["M9", 9.750, 224.500],
  ["M9", 9.750, 228.000],
  ["M9", 9.750, 231.500],
  ["M9", 9.750, 235.000],
  ["M9", 12.875, 221.000],
  ["M9", 12.875, 224.500],
  ["M9", 12.875, 228.000],
  ["M9", 12.875, 231.500],
  ["M9", 12.875, 235.000],
  ["M9", 16.000, 221.000],
  ["M9", 16.000, 224.500],
  ["M9", 16.000, 228.000],
  ["M9", 16.000, 231.500],
  ["M9", 16.000, 235.000],
  ["M9", 19.125, 221.000],
  ["M9", 19.125, 224.500],
  ["M9", 19.125, 228.000],
  ["M9", 19.125, 231.500],
  ["M9", 19.125, 235.000],
  ["M9", 22.250, 221.000],
  ["M9", 22.250, 224.500],
  ["M9", 22.250, 228.000],
  ["M9", 22.250, 231.500],
  ["M9", 22.250, 235.000],
  ["M9", 9.750, 271.000],
  ["M9", 9.750, 274.500],
  ["M9", 9.750, 278.000],
  ["M9", 9.750, 281.500],
  ["M9", 9.750, 285.000],
  ["M9", 12.875, 271.000],
  ["M9", 12.875, 274.500],
  ["M9", 12.875, 278.000],
  ["M9", 12.875, 281.500],
  ["M9", 12.875, 285.000],
  ["M9", 16.000, 271.000],
  ["M9", 16.000, 274.500],
  ["M9", 16.000, 278.000],
  ["M9", 16.000, 281.500],
  ["M9", 16.000, 285.000],
  ["M9", 19.125, 271.000],
  ["M9", 19.125, 274.500],
  ["M9", 19.125, 278.000],
  ["M9", 19.125, 281.500],
  ["M9", 19.125, 285.000],
  ["M9", 22.250, 271.000],
  ["M9", 22.250, 274.500],
  ["M9", 22.250, 278.000],
  ["M9", 22.250, 281.500],
  ["M9", 22.250, 285.000],
  ["M9", 9.750, 321.000],
  ["M9", 9.750, 324.500],
  ["M9", 9.750, 328.000],
  ["M9", 9.750, 331.500],
  ["M9", 9.750, 335.000],
  ["M9", 12.875, 321.000],
  ["M9", 12.875, 324.500],
  ["M9", 12.875, 328.000],
  ["M9", 12.875, 331.500],
  ["M9", 12.875, 335.000],
  ["M9", 16.000, 321.000],
  ["M9", 16.000, 324.500],
  ["M9", 16.000, 328.000],
  ["M9", 16.000, 331.500],
  ["M9", 16.000, 335.000],
  ["M9", 19.125, 321.000],
  ["M9", 19.125, 324.500],
  ["M9", 19.125, 328.000],
  ["M9", 19.125, 331.500],
  ["M9", 19.125, 335.000],
  ["M9", 22.250, 321.000],
  ["M9", 22.250, 324.500],
  ["M9", 22.250, 328.000],
  ["M9", 22.250, 331.500],
  ["M9", 22.250, 335.000],
  ["M9", 109.750, 21.000],
  ["M9", 109.750, 24.500],
  ["M9", 109.750, 28.000],
  ["M9", 109.750, 31.500],
  ["M9", 109.750, 35.000],
  ["M9", 112.875, 21.000],
  ["M9", 112.875, 24.500],
  ["M9", 112.875, 28.000],
  ["M9", 112.875, 31.500],
  ["M9", 112.875, 35.000],
  ["M9", 116.000, 21.000],
  ["M9", 116.000, 24.500],
  ["M9", 116.000, 28.000],
  ["M9", 116.000, 31.500],
  ["M9", 116.000, 35.000],
  ["M9", 119.125, 21.000],
  ["M9", 119.125, 24.500],
  ["M9", 119.125, 28.000],
  ["M9", 119.125, 31.500],
  ["M9", 119.125, 35.000],
  ["M9", 122.250, 21.000],
  ["M9", 122.250, 24.500],
  ["M9", 122.250, 28.000],
  ["M9", 122.250, 31.500],
  ["M9", 122.250, 35.000],
  ["M9", 109.750, 71.000],
  ["M9", 109.750, 74.500],
  ["M9", 109.750, 78.000],
  ["M9", 109.750, 81.500],
  ["M9", 109.750, 85.000],
  ["M9", 112.875, 71.000],
  ["M9", 112.875, 74.500],
  ["M9", 112.875, 78.000],
  ["M9", 112.875, 81.500],
  ["M9", 112.875, 85.000],
  ["M9", 116.000, 71.000],
  ["M9", 116.000, 74.500],
  ["M9", 116.000, 78.000],
  ["M9", 116.000, 81.500],
  ["M9", 116.000, 85.000],
  ["M9", 119.125, 71.000],
  ["M9", 119.125, 74.500],
  ["M9", 119.125, 78.000],
  ["M9", 119.125, 81.500],
  ["M9", 119.125, 85.000],
  ["M9", 122.250, 71.000],
  ["M9", 122.250, 74.500],
  ["M9", 122.250, 78.000],
  ["M9", 122.250, 81.500],
  ["M9", 122.250, 85.000],
  ["M9", 109.750, 121.000],
  ["M9", 109.750, 124.500],
  ["M9", 109.750, 128.000],
  ["M9", 109.750, 131.500],
  ["M9", 109.750, 135.000],
  ["M9", 112.875, 121.000],
  ["M9", 112.875, 124.500],
  ["M9", 112.875, 128.000],
  ["M9", 112.875, 131.500],
  ["M9", 112.875, 135.000],
  ["M9", 116.000, 121.000],
  ["M9", 116.000, 124.500],
  ["M9", 116.000, 128.000],
  ["M9", 116.000, 131.500],
  ["M9", 116.000, 135.000],
  ["M9", 119.125, 121.000],
  ["M9", 119.125, 124.500],
  ["M9", 119.125, 128.000],
  ["M9", 119.125, 131.500],
  ["M9", 119.125, 135.000],
  ["M9", 122.250, 121.000],
  ["M9", 122.250, 124.500],
  ["M9", 122.250, 128.000],
  ["M9", 122.250, 131.500],
  ["M9", 122.250, 135.000],
  ["M9", 109.750, 171.000],
  ["M9", 109.750, 174.500],
  ["M9", 109.750, 178.000],
  ["M9", 109.750, 181.500],
  ["M9", 109.750, 185.000],
  ["M9", 112.875, 171.000],
  ["M9", 112.875, 174.500],
  ["M9", 112.875, 178.000],
  ["M9", 112.875, 181.500],
  ["M9", 112.875, 185.000],
  ["M9", 116.000, 171.000],
  ["M9", 116.000, 174.500],
  ["M9", 116.000, 178.000],
  ["M9", 116.000, 181.500],
  ["M9", 116.000, 185.000],
  ["M9", 119.125, 171.000],
  ["M9", 119.125, 174.500],
  ["M9", 119.125, 178.000],
  ["M9", 119.125, 181.500],
  ["M9", 119.125, 185.000],
  ["M9", 122.250, 171.000],
  ["M9", 122.250, 174.500],
  ["M9", 122.250, 178.000],
  ["M9", 122.250, 181.500],
  ["M9", 122.250, 185.000],
  ["M9", 109.750, 221.000],
  ["M9", 109.750, 224.500],
  ["M9", 109.750, 228.000],
  ["M9", 109.750, 231.500],
  ["M9", 109.750, 235.000],
  ["M9", 112.875, 221.000],
  ["M9", 112.875, 224.500],
  ["M9", 112.875, 228.000],
  ["M9", 112.875, 231.500],
  ["M9", 112.875, 235.000],
  ["M9", 116.000, 221.000],
  ["M9", 116.000, 224.500],
  ["M9", 116.000, 228.000],
  ["M9", 116.000, 231.500],
  ["M9", 116.000, 235.000],
  ["M9", 119.125, 221.000],
  ["M9", 119.125, 224.500],
  ["M9", 119.125, 228.000],
  ["M9", 119.125, 231.500],
  ["M9", 119.125, 235.000],
  ["M9", 122.250, 221.000],
  ["M9", 122.250, 224.500],
  ["M9", 122.250, 228.000],
  ["M9", 122.250, 231.500],
  ["M9", 122.250, 235.000],
  ["M9", 109.750, 271.000],
  ["M9", 109.750, 274.500],
  ["M9", 109.750, 278.000],
  ["M9", 109.750, 281.500],
  ["M9", 109.750, 285.000],
  ["M9", 112.875, 271.000],
  ["M9", 112.875, 274.500],
  ["M9", 112.875, 278.000],
  ["M9", 112.875, 281.500],
  ["M9", 112.875, 285.000],
  ["M9", 116.000, 271.000],
  ["M9", 116.000, 274.500],
  ["M9", 116.000, 278.000],
  ["M9", 116.000, 281.500],
  ["M9", 116.000, 285.000],
  ["M9", 119.125, 271.000],
  ["M9", 119.125, 274.500],
  ["M9", 119.125, 278.000],
  ["M9", 119.125, 281.500],
  ["M9", 119.125, 285.000],
  ["M9", 122.250, 271.000],
  ["M9", 122.250, 274.500],
  ["M9", 122.250, 278.000],
  ["M9", 122.250, 281.500],
  ["M9", 122.250, 285.000],
  ["M9", 109.750, 321.000],
  ["M9", 109.750, 324.500],
  ["M9", 109.750, 328.000],
  ["M9", 109.750, 331.500],
  ["M9", 109.750, 335.000],
  ["M9", 112.875, 321.000],
  ["M9", 112.875, 324.500],
  ["M9", 112.875, 328.000],
  ["M9", 112.875, 331.500],
  ["M9", 112.875, 335.000],
  ["M9", 116.000, 321.000],
  ["M9", 116.000, 324.500],
  ["M9", 116.000, 328.000],
  ["M9", 116.000, 331.500],
  ["M9", 116.000, 335.000],
  ["M9", 119.125, 321.000],
  ["M9", 119.125, 324.500],
  ["M9", 119.125, 328.000],
  ["M9", 119.125, 331.500],
  ["M9", 119.125, 335.000],
  ["M9", 122.250, 321.000],
  ["M9", 122.250, 324.500],
  ["M9", 122.250, 328.000],
  ["M9", 122.250, 331.500],
  ["M9", 122.250, 335.000],
  ["M9", 209.750, 21.000],
  ["M9", 209.750, 24.500],
  ["M9", 209.750, 28.000],
  ["M9", 209.750, 31.500],
  ["M9", 209.750, 35.000],
  ["M9", 212.875, 21.000],
  ["M9", 212.875, 24.500],
  ["M9", 212.875, 28.000],
  ["M9", 212.875, 31.500],
  ["M9", 212.875, 35.000],
  ["M9", 216.000, 21.000],
  ["M9", 216.000, 24.500],
  ["M9", 216.000, 28.000],
  ["M9", 216.000, 31.500],
  ["M9", 216.000, 35.000],
  ["M9", 219.125, 21.000],
  ["M9", 219.125, 24.500],
  ["M9", 219.125, 28.000],
  ["M9", 219.125, 31.500],
  ["M9", 219.125, 35.000],
  ["M9", 222.250, 21.000],
  ["M9", 222.250, 24.500],
  ["M9", 222.250, 28.000],
  ["M9", 222.250, 31.500],
  ["M9", 222.250, 35.000],
  ["M9", 209.750, 71.000],
  ["M9", 209.750, 74.500],
  ["M9", 209.750, 78.000],
  ["M9", 209.750, 81.500],
  ["M9", 209.750, 85.000],
  ["M9", 212.875, 71.000],
  ["M9", 212.875, 74.500],
  ["M9", 212.875, 78.000],
  ["M9", 212.875, 81.500],
  ["M9", 212.875, 85.000],
  ["M9", 216.000, 71.000],
  ["M9", 216.000, 74.500],
  ["M9", 216.000, 78.000],
  ["M9", 216.000, 81.500],
  ["M9", 216.000, 85.000],
  ["M9", 219.125, 71.000],
  ["M9", 219.125, 74.500],
  ["M9", 219.125, 78.000],
  ["M9", 219.125, 81.500],
  ["M9", 219.125, 85.000],
  ["M9", 222.250, 71.000],
  ["M9", 222.250, 74.500],
  ["M9", 222.250, 78.000],
  ["M9", 222.250, 81.500],
  ["M9", 222.250, 85.000],
  ["M9", 209.750, 121.000],
  ["M9", 209.750, 124.500],
  ["M9", 209.750, 128.000],
  ["M9", 209.750, 131.500],
  ["M9", 209.750, 135.000],
  ["M9", 212.875, 121.000],
  ["M9", 212.875, 124.500],
  ["M9", 212.875, 128.000],
  ["M9", 212.875, 131.500],
  ["M9", 212.875, 135.000],
  ["M9", 216.000, 121.000],
  ["M9", 216.000, 124.500],
  ["M9", 216.000, 128.000],
  ["M9", 216.000, 131.500],
  ["M9", 216.000, 135.000],
  ["M9", 219.125, 121.000],
  ["M9", 219.125, 124.500],
  ["M9", 219.125, 128.000],
  ["M9", 219.125, 131.500],
  ["M9", 219.125, 135.000],
  ["M9", 222.250, 121.000],
  ["M9", 222.250, 124.500],
  ["M9", 222.250, 128.000],
  ["M9", 222.250, 131.500],
  ["M9", 222.250, 135.000],
  ["M9", 209.750, 171.000],
  ["M9", 209.750, 174.500],
  ["M9", 209.750, 178.000],
  ["M9", 209.750, 181.500],
  ["M9", 209.750, 185.000],
  ["M9", 212.875, 171.000],
  ["M9", 212.875, 174.500],
  ["M9", 212.875, 178.000],
  ["M9", 212.875, 181.500],
  ["M9", 212.875, 185.000],
  ["M9", 216.000, 171.000],
  ["M9", 216.000, 174.500],
  ["M9", 216.000, 178.000],
  ["M9", 216.000, 181.500],
  ["M9", 216.000, 185.000],
  ["M9", 219.125, 171.000],
  ["M9", 219.125, 174.500],
  ["M9", 219.125, 178.000],
  ["M9", 219.125, 181.500],
  ["M9", 219.125, 185.000],
  ["M9", 222.250, 171.000],
  ["M9", 222.250, 174.500],
  ["M9", 222.250, 178.000],
  ["M9", 222.250, 181.500],
  ["M9", 222.250, 185.000],
  ["M9", 209.750, 221.000],
  ["M9", 209.750, 224.500],
  ["M9", 209.750, 228.000],
  ["M9", 209.750, 231.500],
  ["M9", 209.750, 235.000],
  ["M9", 212.875, 221.000],
  ["M9", 212.875, 224.500],
  ["M9", 212.875, 228.000],
  ["M9", 212.875, 231.500],
  ["M9", 212.875, 235.000],
  ["M9", 216.000, 221.000],
  ["M9", 216.000, 224.500],
  ["M9", 216.000, 228.000],
  ["M9", 216.000, 231.500],
  ["M9", 216.000, 235.000],
  ["M9", 219.125, 221.000],
  ["M9", 219.125, 224.500],
  ["M9", 219.125, 228.000],
  ["M9", 219.125, 231.500],
  ["M9", 219.125, 235.000],
  ["M9", 222.250, 221.000],
  ["M9", 222.250, 224.500],
  ["M9", 222.250, 228.000],
  ["M9", 222.250, 231.500],
  ["M9", 222.250, 235.000],
  ["M9", 209.750, 271.000],
  ["M9", 209.750, 274.500],
  ["M9", 209.750, 278.000],
  ["M9", 209.750, 281.500],
  ["M9", 209.750, 285.000],
  ["M9", 212.875, 271.000],
  ["M9", 212.875, 274.500],
  ["M9", 212.875, 278.000],
  ["M9", 212.875, 281.500],
  ["M9", 212.875, 285.000],
  ["M9", 216.000, 271.000],
  ["M9", 216.000, 274.500],
  ["M9", 216.000, 278.000],
  ["M9", 216.000, 281.500],
  ["M9", 216.000, 285.000],
  ["M9", 219.125, 271.000],
  ["M9", 219.125, 274.500],
  ["M9", 219.125, 278.000],
  ["M9", 219.125, 281.500],
  ["M9", 219.125, 285.000],
  ["M9", 222.250, 271.000],
  ["M9", 222.250, 274.500],
  ["M9", 222.250, 278.000],
  ["M9", 222.250, 281.500],
  ["M9", 222.250, 285.000],
  ["M9", 209.750, 321.000],
  ["M9", 209.750, 324.500],
  ["M9", 209.750, 328.000],
  ["M9", 209.750, 331.500],
  ["M9", 209.750, 335.000],
  ["M9", 212.875, 321.000],
  ["M9", 212.875, 324.500],
  ["M9", 212.875, 328.000],
  ["M9", 212.875, 331.500],
  ["M9", 212.875, 335.000],
  ["M9", 216.000, 321.000],
  ["M9", 216.000, 324.500],
  ["M9", 216.000, 328.000],
  ["M9", 216.000, 331.500],
  ["M9", 216.000, 335.000],
  ["M9", 219.125, 321.000],
  ["M9", 219.125, 324.500],
  ["M9", 219.125, 328.000],
  ["M9", 219.125, 331.500],
  ["M9", 219.125, 335.000],
  ["M9", 222.250, 321.000],
  ["M9", 222.250, 324.500],
  ["M9", 222.250, 328.000],
  ["M9", 222.250, 331.500],
  ["M9", 222.250, 335.000],
  ["M9", 309.750, 21.000],
  ["M9", 309.750, 24.500],
  ["M9", 309.750, 28.000],
  ["M9", 309.750, 31.500],
  ["M9", 309.750, 35.000],
  ["M9", 312.875, 21.000],
  ["M9", 312.875, 24.500],
  ["M9", 312.875, 28.000],
  ["M9", 312.875, 31.500],
  ["M9", 312.875, 35.000],
  ["M9", 316.000, 21.000],
  ["M9", 316.000, 24.500],
  ["M9", 316.000, 28.000],
  ["M9", 316.000, 31.500],
  ["M9", 316.000, 35.000],
  ["M9", 319.125, 21.000],
  ["M9", 319.125, 24.500],
  ["M9", 319.125, 28.000],
  ["M9", 319.125, 31.500],
  ["M9", 319.125, 35.000],
  ["M9", 322.250, 21.000],
  ["M9", 322.250, 24.500],
  ["M9", 322.250, 28.000],
  ["M9", 322.250, 31.500],
  ["M9", 322.250, 35.000],
  ["M9", 309.750, 71.000],
  ["M9", 309.750, 74.500],
  ["M9", 309.750, 78.000],
  ["M9", 309.750, 81.500],
  ["M9", 309.750, 85.000],
  ["M9", 312.875, 71.000],
  ["M9", 312.875, 74.500],
  ["M9", 312.875, 78.000],
  ["M9", 312.875, 81.500],
  ["M9", 312.875, 85.000],
  ["M9", 316.000, 71.000],
  ["M9", 316.000, 74.500],
  ["M9", 316.000, 78.000],
  ["M9", 316.000, 81.500],
  ["M9", 316.000, 85.000],
  ["M9", 319.125, 71.000],
  ["M9", 319.125, 74.500],
  ["M9", 319.125, 78.000],
  ["M9", 319.125, 81.500],
  ["M9", 319.125, 85.000],
  ["M9", 322.250, 71.000],
  ["M9", 322.250, 74.500],
  ["M9", 322.250, 78.000],
  ["M9", 322.250, 81.500],
  ["M9", 322.250, 85.000],
  ["M9", 309.750, 121.000],
  ["M9", 309.750, 124.500],
  ["M9", 309.750, 128.000],
  ["M9", 309.750, 131.500],
  ["M9", 309.750, 135.000],
  ["M9", 312.875, 121.000],
  ["M9", 312.875, 124.500],
  ["M9", 312.875, 128.000],
  ["M9", 312.875, 131.500],
  ["M9", 312.875, 135.000],
  ["M9", 316.000, 121.000],
  ["M9", 316.000, 124.500],
  ["M9", 316.000, 128.000],
  ["M9", 316.000, 131.500],
  ["M9", 316.000, 135.000],
  ["M9", 319.125, 121.000],
  ["M9", 319.125, 124.500],
  ["M9", 319.125, 128.000],
  ["M9", 319.125, 131.500],
  ["M9", 319.125, 135.000],
  ["M9", 322.250, 121.000],
  ["M9", 322.250, 124.500],
  ["M9", 322.250, 128.000],
  ["M9", 322.250, 131.500],
  ["M9", 322.250, 135.000],
  ["M9", 309.750, 171.000],
  ["M9", 309.750, 174.500],
  ["M9", 309.750, 178.000],
  ["M9", 309.750, 181.500],
  ["M9", 309.750, 185.000],
  ["M9", 312.875, 171.000],
  ["M9", 312.875, 174.500],
  ["M9", 312.875, 178.000],
  ["M9", 312.875, 181.500],
  ["M9", 312.875, 185.000],
  ["M9", 316.000, 171.000],
  ["M9", 316.000, 174.500],
  ["M9", 316.000, 178.000],
  ["M9", 316.000, 181.500],
  ["M9", 316.000, 185.000],
  ["M9", 319.125, 171.000],
  ["M9", 319.125, 174.500],
  ["M9", 319.125, 178.000],
  ["M9", 319.125, 181.500],
  ["M9", 319.125, 185.000],
  ["M9", 322.250, 171.000],
  ["M9", 322.250, 174.500],
  ["M9", 322.250, 178.000],
  ["M9", 322.250, 181.500],
  ["M9", 322.250, 185.000],
  ["M9", 309.750, 221.000],
  ["M9", 309.750, 224.500],
  ["M9", 309.750, 228.000],
  ["M9", 309.750, 231.500],
  ["M9", 309.750, 235.000],
  ["M9", 312.875, 221.000],
  ["M9", 312.875, 224.500],
  ["M9", 312.875, 228.000],
  ["M9", 312.875, 231.500],
  ["M9", 312.875, 235.000],
  ["M9", 316.000, 221.000],
  ["M9", 316.000, 224.500],
  ["M9", 316.000, 228.000],
  ["M9", 316.000, 231.500],
  ["M9", 316.000, 235.000],
  ["M9", 319.125, 221.000],
  ["M9", 319.125, 224.500],
  ["M9", 319.125, 228.000],
  ["M9", 319.125, 231.500],
  ["M9", 319.125, 235.000],
  ["M9", 322.250, 221.000],
  ["M9", 322.250, 224.500],
  ["M9", 322.250, 228.000],
  ["M9", 322.250, 231.500],
  ["M9", 322.250, 235.000],
  ["M9", 309.750, 271.000],
  ["M9", 309.750, 274.500],
  ["M9", 309.750, 278.000],
  ["M9", 309.750, 281.500],
  ["M9", 309.750, 285.000],
  ["M9", 312.875, 271.000],
  ["M9", 312.875, 274.500],
  ["M9", 312.875, 278.000],
  ["M9", 312.875, 281.500],
  ["M9", 312.875, 285.000],
  ["M9", 316.000, 271.000],
  ["M9", 316.000, 274.500],
  ["M9", 316.000, 278.000],
  ["M9", 316.000, 281.500],
  ["M9", 316.000, 285.000],
  ["M9", 319.125, 271.000],
  ["M9", 319.125, 274.500],
  ["M9", 319.125, 278.000],
  ["M9", 319.125, 281.500],
  ["M9", 319.125, 285.000],
  ["M9", 322.250, 271.000],
  ["M9", 322.250, 274.500],
  ["M9", 322.250, 278.000],
  ["M9", 322.250, 281.500],
  ["M9", 322.250, 285.000],
  ["M9", 309.750, 321.000],
  ["M9", 309.750, 324.500],
  ["M9", 309.750, 328.000],
  ["M9", 309.750, 331.500],
  ["M9", 309.750, 335.000],
  ["M9", 312.875, 321.000],
  ["M9", 312.875, 324.500],
  ["M9", 312.875, 328.000],
  ["M9", 312.875, 331.500],
  ["M9", 312.875, 335.000],
  ["M9", 316.000, 321.000],
  ["M9", 316.000, 324.500],
  ["M9", 316.000, 328.000],
  ["M9", 316.000, 331.500],
  ["M9", 316.000, 335.000],
  ["M9", 319.125, 321.000],
  ["M9", 319.125, 324.500],
  ["M9", 319.125, 328.000],
  ["M9", 319.125, 331.500],
  ["M9", 319.125, 335.000],
  ["M9", 322.250, 321.000],
  ["M9", 322.250, 324.500],
  ["M9", 322.250, 328.000],
  ["M9", 322.250, 331.500],
  ["M9", 322.250, 335.000],
  ["M9", 409.750, 21.000],
  ["M9", 409.750, 24.500],
  ["M9", 409.750, 28.000],
  ["M9", 409.750, 31.500],
  ["M9", 409.750, 35.000],
  ["M9", 412.875, 21.000],
  ["M9", 412.875, 24.500],
  ["M9", 412.875, 28.000],
  ["M9", 412.875, 31.500],
  ["M9", 412.875, 35.000],
  ["M9", 416.000, 21.000],
  ["M9", 416.000, 24.500],
  ["M9", 416.000, 28.000],
  ["M9", 416.000, 31.500],
  ["M9", 416.000, 35.000],
  ["M9", 419.125, 21.000],
  ["M9", 419.125, 24.500],
  ["M9", 419.125, 28.000],
  ["M9", 419.125, 31.500],
  ["M9", 419.125, 35.000],
  ["M9", 422.250, 21.000],
  ["M9", 422.250, 24.500],
  ["M9", 422.250, 28.000],
  ["M9", 422.250, 31.500],
  ["M9", 422.250, 35.000],
  ["M9", 409.750, 71.000],
  ["M9", 409.750, 74.500],
  ["M9", 409.750, 78.000],
  ["M9", 409.750, 81.500],
  ["M9", 409.750, 85.000],
  ["M9", 412.875, 71.000],
  ["M9", 412.875, 74.500],
  ["M9", 412.875, 78.000],
  ["M9", 412.875, 81.500],
  ["M9", 412.875, 85.000],
  ["M9", 416.000, 71.000],
  ["M9", 416.000, 74.500],
  ["M9", 416.000, 78.000],
  ["M9", 416.000, 81.500],
  ["M9", 416.000, 85.000],
  ["M9", 419.125, 71.000],
  ["M9", 419.125, 74.500],
  ["M9", 419.125, 78.000],
  ["M9", 419.125, 81.500],
  ["M9", 419.125, 85.000],
  ["M9", 422.250, 71.000],
  ["M9", 422.250, 74.500],
  ["M9", 422.250, 78.000],
  ["M9", 422.250, 81.500],
  ["M9", 422.250, 85.000],
  ["M9", 409.750, 121.000],
  ["M9", 409.750, 124.500],
  ["M9", 409.750, 128.000],
  ["M9", 409.750, 131.500],
  ["M9", 409.750, 135.000],
  ["M9", 412.875, 121.000],
  ["M9", 412.875, 124.500],
  ["M9", 412.875, 128.000],
  ["M9", 412.875, 131.500],
  ["M9", 412.875, 135.000],
  ["M9", 416.000, 121.000],
  ["M9", 416.000, 124.500],
  ["M9", 416.000, 128.000],
  ["M9", 416.000, 131.500],
  ["M9", 416.000, 135.000],
  ["M9", 419.125, 121.000],
  ["M9", 419.125, 124.500],
  ["M9", 419.125, 128.000],
  ["M9", 419.125, 131.500],
  ["M9", 419.125, 135.000],
  ["M9", 422.250, 121.000],
  ["M9", 422.250, 124.500],
  ["M9", 422.250, 128.000],
  ["M9", 422.250, 131.500],
  ["M9", 422.250, 135.000],
  ["M9", 409.750, 171.000],
  ["M9", 409.750, 174.500],
  ["M9", 409.750, 178.000],
  ["M9", 409.750, 181.500],
  ["M9", 409.750, 185.000],
  ["M9", 412.875, 171.000],
  ["M9", 412.875, 174.500],
  ["M9", 412.875, 178.000],
  ["M9", 412.875, 181.500],
  ["M9", 412.875, 185.000],
  ["M9", 416.000, 171.000],
  ["M9", 416.000, 174.500],
  ["M9", 416.000, 178.000],
  ["M9", 416.000, 181.500],
  ["M9", 416.000, 185.000],
  ["M9", 419.125, 171.000],
  ["M9", 419.125, 174.500],
  ["M9", 419.125, 178.000],
  ["M9", 419.125, 181.500],
  ["M9", 419.125, 185.000],
  ["M9", 422.250, 171.000],
  ["M9", 422.250, 174.500],
  ["M9", 422.250, 178.000],
  ["M9", 422.250, 181.500],
  ["M9", 422.250, 185.000],
  ["M9", 409.750, 221.000],
  ["M9", 409.750, 224.500],
  ["M9", 409.750, 228.000],
  ["M9", 409.750, 231.500],
  ["M9", 409.750, 235.000],
  ["M9", 412.875, 221.000],
  ["M9", 412.875, 224.500],
  ["M9", 412.875, 228.000],
  ["M9", 412.875, 231.500],
  ["M9", 412.875, 235.000],
  ["M9", 416.000, 221.000],
  ["M9", 416.000, 224.500],
  ["M9", 416.000, 228.000],
  ["M9", 416.000, 231.500],
  ["M9", 416.000, 235.000],
  ["M9", 419.125, 221.000],
  ["M9", 419.125, 224.500],
  ["M9", 419.125, 228.000],
  ["M9", 419.125, 231.500],
  ["M9", 419.125, 235.000],
  ["M9", 422.250, 221.000],
  ["M9", 422.250, 224.500],
  ["M9", 422.250, 228.000],
  ["M9", 422.250, 231.500],
  ["M9", 422.250, 235.000],
  ["M9", 409.750, 271.000],
  ["M9", 409.750, 274.500],
  ["M9", 409.750, 278.000],
  ["M9", 409.750, 281.500],
  ["M9", 409.750, 285.000],
  ["M9", 412.875, 271.000],
  ["M9", 412.875, 274.500],
  ["M9", 412.875, 278.000],
  ["M9", 412.875, 281.500],
  ["M9", 412.875, 285.000],
  ["M9", 416.000, 271.000],
  ["M9", 416.000, 274.500],
  ["M9", 416.000, 278.000],
  ["M9", 416.000, 281.500],
  ["M9", 416.000, 285.000],
  ["M9", 419.125, 271.000],
  ["M9", 419.125, 274.500],
  ["M9", 419.125, 278.000],
  ["M9", 419.125, 281.500],
  ["M9", 419.125, 285.000],
  ["M9", 422.250, 271.000],
  ["M9", 422.250, 274.500],
  ["M9", 422.250, 278.000],
  ["M9", 422.250, 281.500],
  ["M9", 422.250, 285.000],
  ["M9", 409.750, 321.000],
  ["M9", 409.750, 324.500],
  ["M9", 409.750, 328.000],
  ["M9", 409.750, 331.500],
  ["M9", 409.750, 335.000],
  ["M9", 412.875, 321.000],
  ["M9", 412.875, 324.500],
  ["M9", 412.875, 328.000],
  ["M9", 412.875, 331.500],
  ["M9", 412.875, 335.000],
  ["M9", 416.000, 321.000],
  ["M9", 416.000, 324.500],
  ["M9", 416.000, 328.000],
  ["M9", 416.000, 331.500],
  ["M9", 416.000, 335.000],
  ["M9", 419.125, 321.000],
  ["M9", 419.125, 324.500],
  ["M9", 419.125, 328.000],
  ["M9", 419.125, 331.500],
  ["M9", 419.125, 335.000],
  ["M9", 422.250, 321.000],
  ["M9", 422.250, 324.500],
  ["M9", 422.250, 328.000],
  ["M9", 422.250, 331.500],
  ["M9", 422.250, 335.000],
]
sources.VSS = [
  ["M9", 59.750, 21.000],
  ["M9", 59.750, 24.500],
  ["M9", 59.750, 28.000],
  ["M9", 59.750, 31.500],
  ["M9", 59.750, 35.000],
  ["M9", 62.875, 21.000],
  ["M9", 62.875, 24.500],
  ["M9", 62.875, 28.000],
  ["M9", 62.875, 31.500],
  ["M9", 62.875, 35.000],
  ["M9", 66.000, 21.000],
  ["M9", 66.000, 24.500],
  ["M9", 66.000, 28.000],
  ["M9", 66.000, 31.500],
  ["M9", 66.000, 35.000],
  ["M9", 69.125, 21.000],
  ["M9", 69.125, 24.500],
  ["M9", 69.125, 28.000],
  ["M9", 69.125, 31.500],
  ["M9", 69.125, 35.000],
  ["M9", 72.250, 21.000],
  ["M9", 72.250, 24.500],
  ["M9", 72.250, 28.000],
  ["M9", 72.250, 31.500],
  ["M9", 72.250, 35.000],
  ["M9", 59.750, 71.000],
  ["M9", 59.750, 74.500],
  ["M9", 59.750, 78.000],
  ["M9", 59.750, 81.500],
  ["M9", 59.750, 85.000],
  ["M9", 62.875, 71.000],
  ["M9", 62.875, 74.500],
  ["M9", 62.875, 78.000],
  ["M9", 62.875, 81.500],
  ["M9", 62.875, 85.000],
  ["M9", 66.000, 71.000],
  ["M9", 66.000, 74.500],
  ["M9", 66.000, 78.000],
  ["M9", 66.000, 81.500],
  ["M9", 66.000, 85.000],
  ["M9", 69.125, 71.000],
  ["M9", 69.125, 74.500],
  ["M9", 69.125, 78.000],
  ["M9", 69.125, 81.500],
  ["M9", 69.125, 85.000],
  ["M9", 72.250, 71.000],
  ["M9", 72.250, 74.500],
  ["M9", 72.250, 78.000],
  ["M9", 72.250, 81.500],
  ["M9", 72.250, 85.000],
  ["M9", 59.750, 121.000],
  ["M9", 59.750, 124.500],
  ["M9", 59.750, 128.000],
  ["M9", 59.750, 131.500],
  ["M9", 59.750, 135.000],
  ["M9", 62.875, 121.000],
  ["M9", 62.875, 124.500],
  ["M9", 62.875, 128.000],
  ["M9", 62.875, 131.500],
  ["M9", 62.875, 135.000],
  ["M9", 66.000, 121.000],
  ["M9", 66.000, 124.500],
  ["M9", 66.000, 128.000],
  ["M9", 66.000, 131.500],
  ["M9", 66.000, 135.000],
  ["M9", 69.125, 121.000],
  ["M9", 69.125, 124.500],
  ["M9", 69.125, 128.000],
  ["M9", 69.125, 131.500],
  ["M9", 69.125, 135.000],
  ["M9", 72.250, 121.000],
  ["M9", 72.250, 124.500],
  ["M9", 72.250, 128.000],
  ["M9", 72.250, 131.500],
  ["M9", 72.250, 135.000],
  ["M9", 59.750, 171.000],
  ["M9", 59.750, 174.500],
  ["M9", 59.750, 178.000],
  ["M9", 59.750, 181.500],
  ["M9", 59.750, 185.000],
  ["M9", 62.875, 171.000],
  ["M9", 62.875, 174.500],
  ["M9", 62.875, 178.000],
  ["M9", 62.875, 181.500],
  ["M9", 62.875, 185.000],
  ["M9", 66.000, 171.000],
  ["M9", 66.000, 174.500],
  ["M9", 66.000, 178.000],
  ["M9", 66.000, 181.500],
  ["M9", 66.000, 185.000],
  ["M9", 69.125, 171.000],
  ["M9", 69.125, 174.500],
  ["M9", 69.125, 178.000],
  ["M9", 69.125, 181.500],
  ["M9", 69.125, 185.000],
  ["M9", 72.250, 171.000],
  ["M9", 72.250, 174.500],
  ["M9", 72.250, 178.000],
  ["M9", 72.250, 181.500],
  ["M9", 72.250, 185.000],
  ["M9", 59.750, 221.000],
  ["M9", 59.750, 224.500],
  ["M9", 59.750, 228.000],
  ["M9", 59.750, 231.500],
  ["M9", 59.750, 235.000],
  ["M9", 62.875, 221.000],
  ["M9", 62.875, 224.500],
  ["M9", 62.875, 228.000],
  ["M9", 62.875, 231.500],
  ["M9", 62.875, 235.000],
  ["M9", 66.000, 221.000],
  ["M9", 66.000, 224.500],
  ["M9", 66.000, 228.000],
  ["M9", 66.000, 231.500],
  ["M9", 66.000, 235.000],
  ["M9", 69.125, 221.000],
  ["M9", 69.125, 224.500],
  ["M9", 69.125, 228.000],
  ["M9", 69.125, 231.500],
  ["M9", 69.125, 235.000],
  ["M9", 72.250, 221.000],
  ["M9", 72.250, 224.500],
  ["M9", 72.250, 228.000],
  ["M9", 72.250, 231.500],
  ["M9", 72.250, 235.000],
  ["M9", 59.750, 271.000],
  ["M9", 59.750, 274.500],
  ["M9", 59.750, 278.000],
  ["M9", 59.750, 281.500],
  ["M9", 59.750, 285.000],
  ["M9", 62.875, 271.000],
  ["M9", 62.875, 274.500],
  ["M9", 62.875, 278.000],
  ["M9", 62.875, 281.500],
  ["M9", 62.875, 285.000],
  ["M9", 66.000, 271.000],
  ["M9", 66.000, 274.500],
  ["M9", 66.000, 278.000],
  ["M9", 66.000, 281.500],
  ["M9", 66.000, 285.000],
  ["M9", 69.125, 271.000],
  ["M9", 69.125, 274.500],
  ["M9", 69.125, 278.000],
  ["M9", 69.125, 281.500],
  ["M9", 69.125, 285.000],
  ["M9", 72.250, 271.000],
  ["M9", 72.250, 274.500],
  ["M9", 72.250, 278.000],
  ["M9", 72.250, 281.500],
  ["M9", 72.250, 285.000],
  ["M9", 59.750, 321.000],
  ["M9", 59.750, 324.500],
  ["M9", 59.750, 328.000],
  ["M9", 59.750, 331.500],
  ["M9", 59.750, 335.000],
  ["M9", 62.875, 321.000],
  ["M9", 62.875, 324.500],
  ["M9", 62.875, 328.000],
  ["M9", 62.875, 331.500],
  ["M9", 62.875, 335.000],
  ["M9", 66.000, 321.000],
  ["M9", 66.000, 324.500],
  ["M9", 66.000, 328.000],
  ["M9", 66.000, 331.500],
  ["M9", 66.000, 335.000],
  ["M9", 69.125, 321.000],
  ["M9", 69.125, 324.500],
  ["M9", 69.125, 328.000],
  ["M9", 69.125, 331.500],
  ["M9", 69.125, 335.000],
  ["M9", 72.250, 321.000],
  ["M9", 72.250, 324.500],
  ["M9", 72.250, 328.000],
  ["M9", 72.250, 331.500],
  ["M9", 72.250, 335.000],
  ["M9", 159.750, 21.000],
  ["M9", 159.750, 24.500],
  ["M9", 159.750, 28.000],
  ["M9", 159.750, 31.500],
  ["M9", 159.750, 35.000],
  ["M9", 162.875, 21.000],
  ["M9", 162.875, 24.500],
  ["M9", 162.875, 28.000],
  ["M9", 162.875, 31.500],
  ["M9", 162.875, 35.000],
  ["M9", 166.000, 21.000],
  ["M9", 166.000, 24.500],
  ["M9", 166.000, 28.000],
  ["M9", 166.000, 31.500],
  ["M9", 166.000, 35.000],
  ["M9", 169.125, 21.000],
  ["M9", 169.125, 24.500],
  ["M9", 169.125, 28.000],
  ["M9", 169.125, 31.500],
  ["M9", 169.125, 35.000],
  ["M9", 172.250, 21.000],
  ["M9", 172.250, 24.500],
  ["M9", 172.250, 28.000],
  ["M9", 172.250, 31.500],
  ["M9", 172.250, 35.000],
  ["M9", 159.750, 71.000],
  ["M9", 159.750, 74.500],
  ["M9", 159.750, 78.000],
  ["M9", 159.750, 81.500],
  ["M9", 159.750, 85.000],
  ["M9", 162.875, 71.000],
  ["M9", 162.875, 74.500],
  ["M9", 162.875, 78.000],
  ["M9", 162.875, 81.500],
  ["M9", 162.875, 85.000],
  ["M9", 166.000, 71.000],
  ["M9", 166.000, 74.500],
  ["M9", 166.000, 78.000],
  ["M9", 166.000, 81.500],
  ["M9", 166.000, 85.000],
  ["M9", 169.125, 71.000],
  ["M9", 169.125, 74.500],
  ["M9", 169.125, 78.000],
  ["M9", 169.125, 81.500],
  ["M9", 169.125, 85.000],
  ["M9", 172.250, 71.000],
  ["M9", 172.250, 74.500],
  ["M9", 172.250, 78.000],
  ["M9", 172.250, 81.500],
  ["M9", 172.250, 85.000],
  ["M9", 159.750, 121.000],
  ["M9", 159.750, 124.500],
  ["M9", 159.750, 128.000],
  ["M9", 159.750, 131.500],
  ["M9", 159.750, 135.000],
  ["M9", 162.875, 121.000],
  ["M9", 162.875, 124.500],
  ["M9", 162.875, 128.000],
  ["M9", 162.875, 131.500],
  ["M9", 162.875, 135.000],
  ["M9", 166.000, 121.000],
  ["M9", 166.000, 124.500],
  ["M9", 166.000, 128.000],
  ["M9", 166.000, 131.500],
  ["M9", 166.000, 135.000],
  ["M9", 169.125, 121.000],
  ["M9", 169.125, 124.500],
  ["M9", 169.125, 128.000],
  ["M9", 169.125, 131.500],
  ["M9", 169.125, 135.000],
  ["M9", 172.250, 121.000],
  ["M9", 172.250, 124.500],
  ["M9", 172.250, 128.000],
  ["M9", 172.250, 131.500],
  ["M9", 172.250, 135.000],
  ["M9", 159.750, 171.000],
  ["M9", 159.750, 174.500],
  ["M9", 159.750, 178.000],
  ["M9", 159.750, 181.500],
  ["M9", 159.750, 185.000],
  ["M9", 162.875, 171.000],
  ["M9", 162.875, 174.500],
  ["M9", 162.875, 178.000],
  ["M9", 162.875, 181.500],
  ["M9", 162.875, 185.000],
  ["M9", 166.000, 171.000],
  ["M9", 166.000, 174.500],
  ["M9", 166.000, 178.000],
  ["M9", 166.000, 181.500],
  ["M9", 166.000, 185.000],
  ["M9", 169.125, 171.000],
  ["M9", 169.125, 174.500],
  ["M9", 169.125, 178.000],
  ["M9", 169.125, 181.500],
  ["M9", 169.125, 185.000],
  ["M9", 172.250, 171.000],
  ["M9", 172.250, 174.500],
  ["M9", 172.250, 178.000],
  ["M9", 172.250, 181.500],
  ["M9", 172.250, 185.000],
  ["M9", 159.750, 221.000],
  ["M9", 159.750, 224.500],
  ["M9", 159.750, 228.000],
  ["M9", 159.750, 231.500],
  ["M9", 159.750, 235.000],
  ["M9", 162.875, 221.000],
  ["M9", 162.875, 224.500],
  ["M9", 162.875, 228.000],
  ["M9", 162.875, 231.500],
  ["M9", 162.875, 235.000],
  ["M9", 166.000, 221.000],
  ["M9", 166.000, 224.500],
  ["M9", 166.000, 228.000],
  ["M9", 166.000, 231.500],
  ["M9", 166.000, 235.000],
  ["M9", 169.125, 221.000],
  ["M9", 169.125, 224.500],
  ["M9", 169.125, 228.000],
  ["M9", 169.125, 231.500],
  ["M9", 169.125, 235.000],
  ["M9", 172.250, 221.000],
  ["M9", 172.250, 224.500],
  ["M9", 172.250, 228.000],
  ["M9", 172.250, 231.500],
  ["M9", 172.250, 235.000],
  ["M9", 159.750, 271.000],
  ["M9", 159.750, 274.500],
  ["M9", 159.750, 278.000],
  ["M9", 159.750, 281.500],
  ["M9", 159.750, 285.000],
  ["M9", 162.875, 271.000],
  ["M9", 162.875, 274.500],
  ["M9", 162.875, 278.000],
  ["M9", 162.875, 281.500],
  ["M9", 162.875, 285.000],
  ["M9", 166.000, 271.000],
  ["M9", 166.000, 274.500],
  ["M9", 166.000, 278.000],
  ["M9", 166.000, 281.500],
  ["M9", 166.000, 285.000],
  ["M9", 169.125, 271.000],
  ["M9", 169.125, 274.500],
  ["M9", 169.125, 278.000],
  ["M9", 169.125, 281.500],
  ["M9", 169.125, 285.000],
  ["M9", 172.250, 271.000],
  ["M9", 172.250, 274.500],
  ["M9", 172.250, 278.000],
  ["M9", 172.250, 281.500],
  ["M9", 172.250, 285.000],
  ["M9", 159.750, 321.000],
  ["M9", 159.750, 324.500],
  ["M9", 159.750, 328.000],
  ["M9", 159.750, 331.500],
  ["M9", 159.750, 335.000],
  ["M9", 162.875, 321.000],
  ["M9", 162.875, 324.500],
  ["M9", 162.875, 328.000],
  ["M9", 162.875, 331.500],
  ["M9", 162.875, 335.000],
  ["M9", 166.000, 321.000],
  ["M9", 166.000, 324.500],
  ["M9", 166.000, 328.000],
  ["M9", 166.000, 331.500],
  ["M9", 166.000, 335.000],
  ["M9", 169.125, 321.000],
  ["M9", 169.125, 324.500],
  ["M9", 169.125, 328.000],
  ["M9", 169.125, 331.500],
  ["M9", 169.125, 335.000],
  ["M9", 172.250, 321.000],
  ["M9", 172.250, 324.500],
  ["M9", 172.250, 328.000],
  ["M9", 172.250, 331.500],
  ["M9", 172.250, 335.000],
  ["M9", 259.750, 21.000],
  ["M9", 259.750, 24.500],
  ["M9", 259.750, 28.000],
  ["M9", 259.750, 31.500],
  ["M9", 259.750, 35.000],
  ["M9", 262.875, 21.000],
  ["M9", 262.875, 24.500],
  ["M9", 262.875, 28.000],
  ["M9", 262.875, 31.500],
  ["M9", 262.875, 35.000],
  ["M9", 266.000, 21.000],
  ["M9", 266.000, 24.500],
  ["M9", 266.000, 28.000],
  ["M9", 266.000, 31.500],
  ["M9", 266.000, 35.000],
  ["M9", 269.125, 21.000],
  ["M9", 269.125, 24.500],
  ["M9", 269.125, 28.000],
  ["M9", 269.125, 31.500],
  ["M9", 269.125, 35.000],
  ["M9", 272.250, 21.000],
  ["M9", 272.250, 24.500],
  ["M9", 272.250, 28.000],
  ["M9", 272.250, 31.500],
  ["M9", 272.250, 35.000],
  ["M9", 259.750, 71.000],
  ["M9", 259.750, 74.500],
  ["M9", 259.750, 78.000],
  ["M9", 259.750, 81.500],
  ["M9", 259.750, 85.000],
  ["M9", 262.875, 71.000],
  ["M9", 262.875, 74.500],
  ["M9", 262.875, 78.000],
  ["M9", 262.875, 81.500],
  ["M9", 262.875, 85.000],
  ["M9", 266.000, 71.000],
  ["M9", 266.000, 74.500],
  ["M9", 266.000, 78.000],
  ["M9", 266.000, 81.500],
  ["M9", 266.000, 85.000],
  ["M9", 269.125, 71.000],
  ["M9", 269.125, 74.500],
  ["M9", 269.125, 78.000],
  ["M9", 269.125, 81.500],
  ["M9", 269.125, 85.000],
  ["M9", 272.250, 71.000],
  ["M9", 272.250, 74.500],
  ["M9", 272.250, 78.000],
  ["M9", 272.250, 81.500],
  ["M9", 272.250, 85.000],
  ["M9", 259.750, 121.000],
  ["M9", 259.750, 124.500],
  ["M9", 259.750, 128.000],
  ["M9", 259.750, 131.500],
  ["M9", 259.750, 135.000],
  ["M9", 262.875, 121.000],
  ["M9", 262.875, 124.500],
  ["M9", 262.875, 128.000],
  ["M9", 262.875, 131.500],
  ["M9", 262.875, 135.000],
  ["M9", 266.000, 121.000],
  ["M9", 266.000, 124.500],
  ["M9", 266.000, 128.000],
  ["M9", 266.000, 131.500],
  ["M9", 266.000, 135.000],
  ["M9", 269.125, 121.000],
  ["M9", 269.125, 124.500],
  ["M9", 269.125, 128.000],
  ["M9", 269.125, 131.500],
  ["M9", 269.125, 135.000],
  ["M9", 272.250, 121.000],
  ["M9", 272.250, 124.500],
  ["M9", 272.250, 128.000],
  ["M9", 272.250, 131.500],
  ["M9", 272.250, 135.000],
  ["M9", 259.750, 171.000],
  ["M9", 259.750, 174.500],
  ["M9", 259.750, 178.000],
  ["M9", 259.750, 181.500],
  ["M9", 259.750, 185.000],
  ["M9", 262.875, 171.000],
  ["M9", 262.875, 174.500],
  ["M9", 262.875, 178.000],
  ["M9", 262.875, 181.500],
  ["M9", 262.875, 185.000],
  ["M9", 266.000, 171.000],
  ["M9", 266.000, 174.500],
  ["M9", 266.000, 178.000],
  ["M9", 266.000, 181.500],
  ["M9", 266.000, 185.000],
  ["M9", 269.125, 171.000],
  ["M9", 269.125, 174.500],
  ["M9", 269.125, 178.000],
  ["M9", 269.125, 181.500],
  ["M9", 269.125, 185.000],
  ["M9", 272.250, 171.000],
  ["M9", 272.250, 174.500],
  ["M9", 272.250, 178.000],
  ["M9", 272.250, 181.500],
  ["M9", 272.250, 185.000],
  ["M9", 259.750, 221.000],
  ["M9", 259.750, 224.500],
  ["M9", 259.750, 228.000],
  ["M9", 259.750, 231.500],
  ["M9", 259.750, 235.000],
  ["M9", 262.875, 221.000],
  ["M9", 262.875, 224.500],
  ["M9", 262.875, 228.000],
  ["M9", 262.875, 231.500],
  ["M9", 262.875, 235.000],
  ["M9", 266.000, 221.000],
  ["M9", 266.000, 224.500],
  ["M9", 266.000, 228.000],
  ["M9", 266.000, 231.500],
  ["M9", 266.000, 235.000],
  ["M9", 269.125, 221.000],
  ["M9", 269.125, 224.500],
  ["M9", 269.125, 228.000],
  ["M9", 269.125, 231.500],
  ["M9", 269.125, 235.000],
  ["M9", 272.250, 221.000],
  ["M9", 272.250, 224.500],
  ["M9", 272.250, 228.000],
  ["M9", 272.250, 231.500],
  ["M9", 272.250, 235.000],
  ["M9", 259.750, 271.000],
  ["M9", 259.750, 274.500],
  ["M9", 259.750, 278.000],
  ["M9", 259.750, 281.500],
  ["M9", 259.750, 285.000],
  ["M9", 262.875, 271.000],
  ["M9", 262.875, 274.500],
  ["M9", 262.875, 278.000],
  ["M9", 262.875, 281.500],
  ["M9", 262.875, 285.000],
  ["M9", 266.000, 271.000],
  ["M9", 266.000, 274.500],
  ["M9", 266.000, 278.000],
  ["M9", 266.000, 281.500],
  ["M9", 266.000, 285.000],
  ["M9", 269.125, 271.000],
  ["M9", 269.125, 274.500],
  ["M9", 269.125, 278.000],
  ["M9", 269.125, 281.500],
  ["M9", 269.125, 285.000],
  ["M9", 272.250, 271.000],
  ["M9", 272.250, 274.500],
  ["M9", 272.250, 278.000],
  ["M9", 272.250, 281.500],
  ["M9", 272.250, 285.000],
  ["M9", 259.750, 321.000],
  ["M9", 259.750, 324.500],
  ["M9", 259.750, 328.000],
  ["M9", 259.750, 331.500],
  ["M9", 259.750, 335.000],
  ["M9", 262.875, 321.000],
  ["M9", 262.875, 324.500],
  ["M9", 262.875, 328.000],
  ["M9", 262.875, 331.500],
  ["M9", 262.875, 335.000],
  ["M9", 266.000, 321.000],
  ["M9", 266.000, 324.500],
  ["M9", 266.000, 328.000],
  ["M9", 266.000, 331.500],
  ["M9", 266.000, 335.000],
  ["M9", 269.125, 321.000],
  ["M9", 269.125, 324.500],
  ["M9", 269.125, 328.000],
  ["M9", 269.125, 331.500],
  ["M9", 269.125, 335.000],
  ["M9", 272.250, 321.000],
  ["M9", 272.250, 324.500],
  ["M9", 272.250, 328.000],
  ["M9", 272.250, 331.500],
  ["M9", 272.250, 335.000],
  ["M9", 359.750, 21.000],
  ["M9", 359.750, 24.500],
  ["M9", 359.750, 28.000],
  ["M9", 359.750, 31.500],
  ["M9", 359.750, 35.000],
  ["M9", 362.875, 21.000],
  ["M9", 362.875, 24.500],
  ["M9", 362.875, 28.000],
  ["M9", 362.875, 31.500],
  ["M9", 362.875, 35.000],
  ["M9", 366.000, 21.000],
  ["M9", 366.000, 24.500],
  ["M9", 366.000, 28.000],
  ["M9", 366.000, 31.500],
  ["M9", 366.000, 35.000],
  ["M9", 369.125, 21.000],
  ["M9", 369.125, 24.500],
  ["M9", 369.125, 28.000],
  ["M9", 369.125, 31.500],
  ["M9", 369.125, 35.000],
  ["M9", 372.250, 21.000],
  ["M9", 372.250, 24.500],
  ["M9", 372.250, 28.000],
  ["M9", 372.250, 31.500],
  ["M9", 372.250, 35.000],
  ["M9", 359.750, 71.000],
  ["M9", 359.750, 74.500],
  ["M9", 359.750, 78.000],
  ["M9", 359.750, 81.500],
  ["M9", 359.750, 85.000],
  ["M9", 362.875, 71.000],
  ["M9", 362.875, 74.500],
  ["M9", 362.875, 78.000],
  ["M9", 362.875, 81.500],
  ["M9", 362.875, 85.000],
  ["M9", 366.000, 71.000],
  ["M9", 366.000, 74.500],
  ["M9", 366.000, 78.000],
  ["M9", 366.000, 81.500],
  ["M9", 366.000, 85.000],
  ["M9", 369.125, 71.000],
  ["M9", 369.125, 74.500],
  ["M9", 369.125, 78.000],
  ["M9", 369.125, 81.500],
  ["M9", 369.125, 85.000],
  ["M9", 372.250, 71.000],
  ["M9", 372.250, 74.500],
  ["M9", 372.250, 78.000],
  ["M9", 372.250, 81.500],
  ["M9", 372.250, 85.000],
  ["M9", 359.750, 121.000],
  ["M9", 359.750, 124.500],
  ["M9", 359.750, 128.000],
  ["M9", 359.750, 131.500],
  ["M9", 359.750, 135.000],
  ["M9", 362.875, 121.000],
  ["M9", 362.875, 124.500],
  ["M9", 362.875, 128.000],
  ["M9", 362.875, 131.500],
  ["M9", 362.875, 135.000],
  ["M9", 366.000, 121.000],
  ["M9", 366.000, 124.500],
  ["M9", 366.000, 128.000],
  ["M9", 366.000, 131.500],
  ["M9", 366.000, 135.000],
  ["M9", 369.125, 121.000],
  ["M9", 369.125, 124.500],
  ["M9", 369.125, 128.000],
  ["M9", 369.125, 131.500],
  ["M9", 369.125, 135.000],
  ["M9", 372.250, 121.000],
  ["M9", 372.250, 124.500],
  ["M9", 372.250, 128.000],
  ["M9", 372.250, 131.500],
  ["M9", 372.250, 135.000],
  ["M9", 359.750, 171.000],
  ["M9", 359.750, 174.500],
  ["M9", 359.750, 178.000],
  ["M9", 359.750, 181.500],
  ["M9", 359.750, 185.000],
  ["M9", 362.875, 171.000],
  ["M9", 362.875, 174.500],
  ["M9", 362.875, 178.000],
  ["M9", 362.875, 181.500],
  ["M9", 362.875, 185.000],
  ["M9", 366.000, 171.000],
  ["M9", 366.000, 174.500],
  ["M9", 366.000, 178.000],
  ["M9", 366.000, 181.500],
  ["M9", 366.000, 185.000],
  ["M9", 369.125, 171.000],
  ["M9", 369.125, 174.500],
  ["M9", 369.125, 178.000],
  ["M9", 369.125, 181.500],
  ["M9", 369.125, 185.000],
  ["M9", 372.250, 171.000],
  ["M9", 372.250, 174.500],
  ["M9", 372.250, 178.000],
  ["M9", 372.250, 181.500],
  ["M9", 372.250, 185.000],
  ["M9", 359.750, 221.000],
  ["M9", 359.750, 224.500],
  ["M9", 359.750, 228.000],
  ["M9", 359.750, 231.500],
  ["M9", 359.750, 235.000],
  ["M9", 362.875, 221.000],
  ["M9", 362.875, 224.500],
  ["M9", 362.875, 228.000],
  ["M9", 362.875, 231.500],
  ["M9", 362.875, 235.000],
  ["M9", 366.000, 221.000],
  ["M9", 366.000, 224.500],
  ["M9", 366.000, 228.000],
  ["M9", 366.000, 231.500],
  ["M9", 366.000, 235.000],
  ["M9", 369.125, 221.000],
  ["M9", 369.125, 224.500],
  ["M9", 369.125, 228.000],
  ["M9", 369.125, 231.500],
  ["M9", 369.125, 235.000],
  ["M9", 372.250, 221.000],
  ["M9", 372.250, 224.500],
  ["M9", 372.250, 228.000],
  ["M9", 372.250, 231.500],
  ["M9", 372.250, 235.000],
  ["M9", 359.750, 271.000],
  ["M9", 359.750, 274.500],
  ["M9", 359.750, 278.000],
  ["M9", 359.750, 281.500],
  ["M9", 359.750, 285.000],
  ["M9", 362.875, 271.000],
  ["M9", 362.875, 274.500],
  ["M9", 362.875, 278.000],
  ["M9", 362.875, 281.500],
  ["M9", 362.875, 285.000],
  ["M9", 366.000, 271.000],
  ["M9", 366.000, 274.500],
  ["M9", 366.000, 278.000],
  ["M9", 366.000, 281.500],
  ["M9", 366.000, 285.000],
  ["M9", 369.125, 271.000],
  ["M9", 369.125, 274.500],
  ["M9", 369.125, 278.000],
  ["M9", 369.125, 281.500],
  ["M9", 369.125, 285.000],
  ["M9", 372.250, 271.000],
  ["M9", 372.250, 274.500],
  ["M9", 372.250, 278.000],
  ["M9", 372.250, 281.500],
  ["M9", 372.250, 285.000],
  ["M9", 359.750, 321.000],
  ["M9", 359.750, 324.500],
  ["M9", 359.750, 328.000],
  ["M9", 359.750, 331.500],
  ["M9", 359.750, 335.000],
  ["M9", 362.875, 321.000],
  ["M9", 362.875, 324.500],
  ["M9", 362.875, 328.000],
  ["M9", 362.875, 331.500],
  ["M9", 362.875, 335.000],
  ["M9", 366.000, 321.000],
  ["M9", 366.000, 324.500],
  ["M9", 366.000, 328.000],
  ["M9", 366.000, 331.500],
  ["M9", 366.000, 335.000],
  ["M9", 369.125, 321.000],
  ["M9", 369.125, 324.500],
  ["M9", 369.125, 328.000],
  ["M9", 369.125, 331.500],
  ["M9", 369.125, 335.000],
  ["M9", 372.250, 321.000],
  ["M9", 372.250, 324.500],
  ["M9", 372.250, 328.000],
  ["M9", 372.250, 331.500],
  ["M9", 372.250, 335.000],
]
