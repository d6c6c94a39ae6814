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
except = []
reason = "the ECO adds the decode of unmapped offsets beside the APB registers and routes only the nets that it creates or whose pins it changes"
