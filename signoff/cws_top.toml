include = ["signoff/cws_top.limits.toml", "signoff/cws_top.common.toml"]
design = "designs/cws_top.json"

# the partition flow's work tree, whose GDS after the closing ECO the top places;
# -D partition_work=FOLDER for another
# The top's layout is its closing ECO's variant; -D variant=base judges the
# routed flow's own. Both share base's synthesised netlist.
[vars]
partition_work = "build/flow"
variant = "eco"

[files]
synth = "build/flow_top/results/asap7/cws_top/base/1_2_yosys.v"
odb = "build/flow_top/results/asap7/cws_top/$variant/6_final.odb"
gds = "build/flow_top/results/asap7/cws_top/$variant/6_final.gds"

# one idle cycle per batch must show in the throughput figure
[[fault]]
patch = "tests/faults/idle_cycle_per_batch.patch"
fails = "bench:run/test=workload"
