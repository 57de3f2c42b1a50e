include = "signoff/lpm_replica.limits.toml"
design = "$b0/design_replica.json"

# The B0 RTL and bench are a patched copy that make writes under the build folder ('make b0-designs'). Name
# another build folder with -D b0=FOLDER/b0.
[vars]
b0 = "build/b0"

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

# Layout of the B0 stepping
# The routed A0 replica with the change made from spare cells, and the patched RTL synthesized by the A0 rule
# ('make b0-replica')
[files]
synth = "$b0/lpm_replica/1_synth.v"
def = "$b0/lpm_replica/6_final.def"
gds = "$b0/lpm_replica/6_final.gds"

# Metal-only change against the routed A0 layout, whose build folder holds the B0 folder
[frozen]
start = "$b0/../lpm_replica/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]

# No cell is added, removed, moved or resized. The spare cells that the change takes (at most 30) are counted
# by 'make b0-gates'.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
