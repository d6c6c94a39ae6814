include = ["signoff/cws_top.limits.toml", "signoff/cws_top.common.toml"]
name = "cws_top-apb_eco"
design = "eco/cws_top.json"

# Functional ECO of release 1.2's top: unmapped APB accesses refused. The
# sources are release 1.2's with eco/apb_unmapped.patch applied; the layout
# is the ECO stage's flow variant on the final database of the top's closing
# ECO. The partition is release 1.2's.
[vars]
partition_work = "build/flow"

[files]
synth = "build/flow_apb_eco/results/asap7/cws_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/cws_top/apb_eco/6_final.odb"
gds = "build/flow_top/results/asap7/cws_top/apb_eco/6_final.gds"

# everything of the base but the ECO's own gates and the nets that it routes
[frozen]
start = "build/flow_top/results/asap7/cws_top/eco/6_final.odb"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
# Written from the stage's lists (objects/.../apb_eco/apb_eco_nets.txt and
# apb_eco_removed.txt): the nets that the ECO makes, the 46 nets of the
# base that gain or lose a pin, and the 12 gates of the old cones that it
# removes with their output nets.
except = [
  "u_apb_regs/unmapped_eco*",
  "net17182", "net17183", "net4209", "net4210", "net4218", "net4219",
  "net4220", "net4221", "net4251", "net4584", "u_apb_regs/_0048_", "u_apb_regs/_0052_",
  "u_apb_regs/_0054_", "u_apb_regs/_0687_", "u_apb_regs/_0738_", "u_apb_regs/_0739_", "u_apb_regs/_0910_", "u_apb_regs/_0912_",
  "u_apb_regs/_0948_", "u_apb_regs/_0949_", "u_apb_regs/_1025_", "u_apb_regs/_1026_", "u_apb_regs/_1029_", "u_apb_regs/_1030_",
  "u_apb_regs/_1154_", "u_apb_regs/_1155_", "u_apb_regs/_1255_", "u_apb_regs/_1310_", "u_apb_regs/_1867_", "u_apb_regs/_1981_",
  "u_apb_regs/_2187_", "u_apb_regs/_2188_", "u_apb_regs/_2189_", "u_apb_regs/_2199_", "u_apb_regs/_2201_", "u_apb_regs/_2203_",
  "u_apb_regs/_2204_", "u_apb_regs/_2206_", "u_apb_regs/_2210_", "u_apb_regs/_2238_", "u_apb_regs/core_rst_pclk_n", "u_apb_regs/net13312",
  "u_apb_regs/net13316", "u_apb_regs/net13388", "u_apb_regs/net13394", "u_apb_regs/net13397",
  "u_apb_regs/_4427_", "u_apb_regs/_4433_", "u_apb_regs/_4420_", "u_apb_regs/_4423_", "u_apb_regs/_4426_", "u_apb_regs/_4432_",
  "u_apb_regs/_4421_", "u_apb_regs/_4425_", "u_apb_regs/_4431_", "u_apb_regs/_4419_", "u_apb_regs/_4424_", "u_apb_regs/_4417_",
  "u_apb_regs/_0845_", "u_apb_regs/_0847_", "u_apb_regs/_2208_", "u_apb_regs/_2211_", "u_apb_regs/_2214_", "u_apb_regs/_2218_",
  "u_apb_regs/_2209_", "u_apb_regs/_2213_", "u_apb_regs/_2217_", "u_apb_regs/_2207_", "u_apb_regs/_2212_", "u_apb_regs/_2205_",
]
reason = "the ECO gives pslverr_o and write_q the patched synthesis's next-state cones beside the APB registers, removes the old cones' gates that then drive nothing, and routes only the nets that it creates or whose pins it changes; it moves no cell of the base"

# the ECO's own bounds, from its measured run (t22): 33 gates added, 12 of the
# old cones removed, none moved, 91 nets routed or removed
[[goal]]
figure = "cells_added"
max = 33

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 91
