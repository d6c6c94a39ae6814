include = "signoff/cws_partition.limits.toml"
design = "designs/cws_partition.json"

# the partition flow's work tree; another can be judged with -D work=FOLDER
# The layout is the closing ECO's variant; -D variant=base judges the routed
# flow's own. Both share base's synthesised netlist.
[vars]
work = "build/flow"
variant = "eco"

[files]
synth = "$work/results/asap7/cws_partition/base/1_2_yosys.v"
odb = "$work/results/asap7/cws_partition/$variant/6_final.odb"
gds = "$work/results/asap7/cws_partition/$variant/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# the top's codebook SRAM, for the top's bench that tests the partition where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/cws_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cws_partition.shift.sdc"]

# partition pins: driven from and loaded by top registers across the channel
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# budgets derived in the partition's SDC from the top's register-to-pin paths
[[timing.port]]
name = "load_*"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "search_*"
input_ns = [0.0, 0.36]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.36]

# the codebook broadcast from the middle of the spine, wire and buffers only
[[timing.port]]
name = "wedge_mask*"
input_ns = [0.0, 0.54]

[[timing.port]]
name = "result_*"
output_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# chain ends in functional mode: the SI checks stay active, with the ordinary budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

# peak load: the sustained run's steady state, all partitions searching 8x8 blocks with loads alongside
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
