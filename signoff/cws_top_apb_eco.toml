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
# the 16 nets that the ECO makes, and the 15 of the base that gain or lose a pin:
# apb_paddr[11:2] and apb_psel (a copy of each in its buffer tree), state_q[0]'s
# output, pready_o's next state, and the next states of pslverr_o and write_q
except = [
  "u_apb_regs/unmapped_*",
  "net4209", "net4210", "net4216", "net4217", "net4218", "net4220",
  "u_apb_regs/net13393", "u_apb_regs/net13396", "u_apb_regs/net13405", "u_apb_regs/net13460", "u_apb_regs/net14187",
  "u_apb_regs/_0687_", "u_apb_regs/_2194_", "u_apb_regs/_0845_", "u_apb_regs/_0847_",
]
reason = "the ECO adds the decode of unmapped offsets beside the APB registers and routes only the nets that it creates or whose pins it changes; it moves and removes no cell of the base"
