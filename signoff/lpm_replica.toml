include = "signoff/lpm_replica.limits.toml"
design = "designs/lpm_replica.json"

[files]
synth = "build/lpm_replica/1_synth.v"
def = "build/lpm_replica/6_final.def"
gds = "build/lpm_replica/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/lpm_replica_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/lpm_replica_shift.sdc"]

# Every port: the top's broadcast and error-return registers sit beside the spine pins
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Replica port budgets, from the top's key and result budgets less 50 ps of top wire
[[timing.port]]
name = ["key_valid", "key_addr", "key_tag"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["key_ready", "result_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after global placement"

# Activity for power: the workload run's steady window, one key a cycle and no table command
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
