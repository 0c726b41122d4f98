include = "signoff/npe_partition.limits.toml"
design = "designs/npe_partition.json"

[files]
synth = "build/npe_partition/1_synth.v"
odb = "build/npe_partition/6_final.odb"
gds = "build/npe_partition/6_final.gds"

# The kit's fakeram models OR each write into the word; ours overwrite.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/npe_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npe_partition_shift.sdc"]

# Port budgets: the top level keeps 30% of the period for its spine stage and
# wire, and 20% on the scan ports. The load is the output load budget of the
# specification's section "Partition pin budgets" (15 fF), which the SDC sets.
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test enables are added by the flow after synthesis"
