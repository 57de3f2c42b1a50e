include = "signoff/elgafar_lpm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/elgafar_lpm/1_synth.v"
def = "build/elgafar_lpm/6_final.def"
gds = "build/elgafar_lpm/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/elgafar_lpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/elgafar_lpm_shift.sdc"]

# Port drivers and loads
[[timing.port]]
name = ["clk_core", "pclk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan ports
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Key, result and APB budgets hold in shift mode too
[[timing.port]]
name = ["key*"]
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["result*"]
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "lpm_replica"
lef = "build/lpm_replica/views/lpm_replica.lef"
gds = "build/lpm_replica/6_final.gds"
lib = { slow = "build/lpm_replica/views/lpm_replica_SS.lib", typical = "build/lpm_replica/views/lpm_replica_TT.lib", fast = "build/lpm_replica/views/lpm_replica_FF.lib" }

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
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops and chains 4 and 5 are put in after the floorplan and stitched after global placement"

# Activity for power: the workload run's steady window, eight keys a cycle and no table command
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
