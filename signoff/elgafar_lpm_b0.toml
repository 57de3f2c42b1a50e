include = "signoff/elgafar_lpm.limits.toml"
design = "$b0/design.json"
patience = 4

# The B0 RTL and bench are a patched copy that make writes under the build folder ('make b0-designs'). Name
# another build folder with -D b0=FOLDER/b0.
[vars]
b0 = "build/b0"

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
lef = "$b0/lpm_replica/views/lpm_replica.lef"
gds = "$b0/lpm_replica/6_final.gds"
lib = { slow = "$b0/lpm_replica/views/lpm_replica_SS.lib", typical = "$b0/lpm_replica/views/lpm_replica_TT.lib", fast = "$b0/lpm_replica/views/lpm_replica_FF.lib" }
report = "$b0/signoff_lpm_replica/report.json"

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

# Unread ports
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "APB registers are word aligned, so the two low byte-address bits select nothing"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["presetn", "rst_core_n"]
reason = "each raw reset clears only the first flop of its reset synchronizers, one for each clock and one for each clock of the FIFO's combined reset, and two plain flops behind it synchronize both its assertion and its release; the test-mode bypass is an AND with test_mode, held at 0 in func"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.read_gray", "u_fifo.write_gray", "u_fifo.write_clearing", "u_mirror.acknowledge", "u_mirror.rearm_toggle", "u_mirror.request", "u_sender.ready"]
reason = "the FIFO's Gray pointers and write-side reset flag, the mirror's request, acknowledge and rearm toggles and the sender's ready flag each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].stored"]
to = ["u_broadcast.root_word"]
reason = "a FIFO entry is read in clk_core only once the write pointer that covers it has passed its synchronizer, so the word has been still for two cycles"

[[crossing]]
scheme = "qualified"
from = ["u_mirror.held_corrected", "u_mirror.held_uncorrected", "u_mirror.held_location"]
to = ["u_mirror.mirror_corrected", "u_mirror.mirror_uncorrected", "u_mirror.mirror_location"]
reason = "the held counts and location stay still from the request toggle until pclk has taken them, which happens only after the toggle has passed its synchronizer"

# Activity for power: the workload run's steady window, eight keys a cycle and no table command
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Bump sites, unchanged from A0 because M8 and M9 stay as they are. Each rail has a 16 um bump every 50 um on
# every fourth M9 strap, fed at three points along the strap under the pad, as the power grid script writes them
# to VDD.vsrc and VSS.vsrc.
sources.VDD = [
  ["M9", 13.580, 20.071], ["M9", 13.580, 26.071], ["M9", 13.580, 32.071],
  ["M9", 13.580, 70.071], ["M9", 13.580, 76.071], ["M9", 13.580, 82.071],
  ["M9", 13.580, 120.071], ["M9", 13.580, 126.071], ["M9", 13.580, 132.071],
  ["M9", 13.580, 170.071], ["M9", 13.580, 176.071], ["M9", 13.580, 182.071],
  ["M9", 13.580, 220.071], ["M9", 13.580, 226.071], ["M9", 13.580, 232.071],
  ["M9", 13.580, 270.071], ["M9", 13.580, 276.071], ["M9", 13.580, 282.071],
  ["M9", 13.580, 320.071], ["M9", 13.580, 326.071], ["M9", 13.580, 332.071],
  ["M9", 63.580, 20.071], ["M9", 63.580, 26.071], ["M9", 63.580, 32.071],
  ["M9", 63.580, 70.071], ["M9", 63.580, 76.071], ["M9", 63.580, 82.071],
  ["M9", 63.580, 120.071], ["M9", 63.580, 126.071], ["M9", 63.580, 132.071],
  ["M9", 63.580, 170.071], ["M9", 63.580, 176.071], ["M9", 63.580, 182.071],
  ["M9", 63.580, 220.071], ["M9", 63.580, 226.071], ["M9", 63.580, 232.071],
  ["M9", 63.580, 270.071], ["M9", 63.580, 276.071], ["M9", 63.580, 282.071],
  ["M9", 63.580, 320.071], ["M9", 63.580, 326.071], ["M9", 63.580, 332.071],
  ["M9", 113.580, 20.071], ["M9", 113.580, 26.071], ["M9", 113.580, 32.071],
  ["M9", 113.580, 70.071], ["M9", 113.580, 76.071], ["M9", 113.580, 82.071],
  ["M9", 113.580, 120.071], ["M9", 113.580, 126.071], ["M9", 113.580, 132.071],
  ["M9", 113.580, 170.071], ["M9", 113.580, 176.071], ["M9", 113.580, 182.071],
  ["M9", 113.580, 220.071], ["M9", 113.580, 226.071], ["M9", 113.580, 232.071],
  ["M9", 113.580, 270.071], ["M9", 113.580, 276.071], ["M9", 113.580, 282.071],
  ["M9", 113.580, 320.071], ["M9", 113.580, 326.071], ["M9", 113.580, 332.071],
  ["M9", 163.580, 20.071], ["M9", 163.580, 26.071], ["M9", 163.580, 32.071],
  ["M9", 163.580, 70.071], ["M9", 163.580, 76.071], ["M9", 163.580, 82.071],
  ["M9", 163.580, 120.071], ["M9", 163.580, 126.071], ["M9", 163.580, 132.071],
  ["M9", 163.580, 170.071], ["M9", 163.580, 176.071], ["M9", 163.580, 182.071],
  ["M9", 163.580, 220.071], ["M9", 163.580, 226.071], ["M9", 163.580, 232.071],
  ["M9", 163.580, 270.071], ["M9", 163.580, 276.071], ["M9", 163.580, 282.071],
  ["M9", 163.580, 320.071], ["M9", 163.580, 326.071], ["M9", 163.580, 332.071],
  ["M9", 213.580, 20.071], ["M9", 213.580, 26.071], ["M9", 213.580, 32.071],
  ["M9", 213.580, 70.071], ["M9", 213.580, 76.071], ["M9", 213.580, 82.071],
  ["M9", 213.580, 120.071], ["M9", 213.580, 126.071], ["M9", 213.580, 132.071],
  ["M9", 213.580, 170.071], ["M9", 213.580, 176.071], ["M9", 213.580, 182.071],
  ["M9", 213.580, 220.071], ["M9", 213.580, 226.071], ["M9", 213.580, 232.071],
  ["M9", 213.580, 270.071], ["M9", 213.580, 276.071], ["M9", 213.580, 282.071],
  ["M9", 213.580, 320.071], ["M9", 213.580, 326.071], ["M9", 213.580, 332.071],
  ["M9", 263.580, 20.071], ["M9", 263.580, 26.071], ["M9", 263.580, 32.071],
  ["M9", 263.580, 70.071], ["M9", 263.580, 76.071], ["M9", 263.580, 82.071],
  ["M9", 263.580, 120.071], ["M9", 263.580, 126.071], ["M9", 263.580, 132.071],
  ["M9", 263.580, 170.071], ["M9", 263.580, 176.071], ["M9", 263.580, 182.071],
  ["M9", 263.580, 220.071], ["M9", 263.580, 226.071], ["M9", 263.580, 232.071],
  ["M9", 263.580, 270.071], ["M9", 263.580, 276.071], ["M9", 263.580, 282.071],
  ["M9", 263.580, 320.071], ["M9", 263.580, 326.071], ["M9", 263.580, 332.071],
  ["M9", 313.580, 20.071], ["M9", 313.580, 26.071], ["M9", 313.580, 32.071],
  ["M9", 313.580, 70.071], ["M9", 313.580, 76.071], ["M9", 313.580, 82.071],
  ["M9", 313.580, 120.071], ["M9", 313.580, 126.071], ["M9", 313.580, 132.071],
  ["M9", 313.580, 170.071], ["M9", 313.580, 176.071], ["M9", 313.580, 182.071],
  ["M9", 313.580, 220.071], ["M9", 313.580, 226.071], ["M9", 313.580, 232.071],
  ["M9", 313.580, 270.071], ["M9", 313.580, 276.071], ["M9", 313.580, 282.071],
  ["M9", 313.580, 320.071], ["M9", 313.580, 326.071], ["M9", 313.580, 332.071],
  ["M9", 363.580, 20.071], ["M9", 363.580, 26.071], ["M9", 363.580, 32.071],
  ["M9", 363.580, 70.071], ["M9", 363.580, 76.071], ["M9", 363.580, 82.071],
  ["M9", 363.580, 120.071], ["M9", 363.580, 126.071], ["M9", 363.580, 132.071],
  ["M9", 363.580, 170.071], ["M9", 363.580, 176.071], ["M9", 363.580, 182.071],
  ["M9", 363.580, 220.071], ["M9", 363.580, 226.071], ["M9", 363.580, 232.071],
  ["M9", 363.580, 270.071], ["M9", 363.580, 276.071], ["M9", 363.580, 282.071],
  ["M9", 363.580, 320.071], ["M9", 363.580, 326.071], ["M9", 363.580, 332.071],
  ["M9", 413.580, 20.071], ["M9", 413.580, 26.071], ["M9", 413.580, 32.071],
  ["M9", 413.580, 70.071], ["M9", 413.580, 76.071], ["M9", 413.580, 82.071],
  ["M9", 413.580, 120.071], ["M9", 413.580, 126.071], ["M9", 413.580, 132.071],
  ["M9", 413.580, 170.071], ["M9", 413.580, 176.071], ["M9", 413.580, 182.071],
  ["M9", 413.580, 220.071], ["M9", 413.580, 226.071], ["M9", 413.580, 232.071],
  ["M9", 413.580, 270.071], ["M9", 413.580, 276.071], ["M9", 413.580, 282.071],
  ["M9", 413.580, 320.071], ["M9", 413.580, 326.071], ["M9", 413.580, 332.071],
  ["M9", 463.580, 20.071], ["M9", 463.580, 26.071], ["M9", 463.580, 32.071],
  ["M9", 463.580, 70.071], ["M9", 463.580, 76.071], ["M9", 463.580, 82.071],
  ["M9", 463.580, 120.071], ["M9", 463.580, 126.071], ["M9", 463.580, 132.071],
  ["M9", 463.580, 170.071], ["M9", 463.580, 176.071], ["M9", 463.580, 182.071],
  ["M9", 463.580, 220.071], ["M9", 463.580, 226.071], ["M9", 463.580, 232.071],
  ["M9", 463.580, 270.071], ["M9", 463.580, 276.071], ["M9", 463.580, 282.071],
  ["M9", 463.580, 320.071], ["M9", 463.580, 326.071], ["M9", 463.580, 332.071],
  ["M9", 513.580, 20.071], ["M9", 513.580, 26.071], ["M9", 513.580, 32.071],
  ["M9", 513.580, 70.071], ["M9", 513.580, 76.071], ["M9", 513.580, 82.071],
  ["M9", 513.580, 120.071], ["M9", 513.580, 126.071], ["M9", 513.580, 132.071],
  ["M9", 513.580, 170.071], ["M9", 513.580, 176.071], ["M9", 513.580, 182.071],
  ["M9", 513.580, 220.071], ["M9", 513.580, 226.071], ["M9", 513.580, 232.071],
  ["M9", 513.580, 270.071], ["M9", 513.580, 276.071], ["M9", 513.580, 282.071],
  ["M9", 513.580, 320.071], ["M9", 513.580, 326.071], ["M9", 513.580, 332.071],
  ["M9", 563.580, 20.071], ["M9", 563.580, 26.071], ["M9", 563.580, 32.071],
  ["M9", 563.580, 70.071], ["M9", 563.580, 76.071], ["M9", 563.580, 82.071],
  ["M9", 563.580, 120.071], ["M9", 563.580, 126.071], ["M9", 563.580, 132.071],
  ["M9", 563.580, 170.071], ["M9", 563.580, 176.071], ["M9", 563.580, 182.071],
  ["M9", 563.580, 220.071], ["M9", 563.580, 226.071], ["M9", 563.580, 232.071],
  ["M9", 563.580, 270.071], ["M9", 563.580, 276.071], ["M9", 563.580, 282.071],
  ["M9", 563.580, 320.071], ["M9", 563.580, 326.071], ["M9", 563.580, 332.071],
  ["M9", 613.580, 20.071], ["M9", 613.580, 26.071], ["M9", 613.580, 32.071],
  ["M9", 613.580, 70.071], ["M9", 613.580, 76.071], ["M9", 613.580, 82.071],
  ["M9", 613.580, 120.071], ["M9", 613.580, 126.071], ["M9", 613.580, 132.071],
  ["M9", 613.580, 170.071], ["M9", 613.580, 176.071], ["M9", 613.580, 182.071],
  ["M9", 613.580, 220.071], ["M9", 613.580, 226.071], ["M9", 613.580, 232.071],
  ["M9", 613.580, 270.071], ["M9", 613.580, 276.071], ["M9", 613.580, 282.071],
  ["M9", 613.580, 320.071], ["M9", 613.580, 326.071], ["M9", 613.580, 332.071],
  ["M9", 663.580, 20.071], ["M9", 663.580, 26.071], ["M9", 663.580, 32.071],
  ["M9", 663.580, 70.071], ["M9", 663.580, 76.071], ["M9", 663.580, 82.071],
  ["M9", 663.580, 120.071], ["M9", 663.580, 126.071], ["M9", 663.580, 132.071],
  ["M9", 663.580, 170.071], ["M9", 663.580, 176.071], ["M9", 663.580, 182.071],
  ["M9", 663.580, 220.071], ["M9", 663.580, 226.071], ["M9", 663.580, 232.071],
  ["M9", 663.580, 270.071], ["M9", 663.580, 276.071], ["M9", 663.580, 282.071],
  ["M9", 663.580, 320.071], ["M9", 663.580, 326.071], ["M9", 663.580, 332.071],
]
sources.VSS = [
  ["M9", 19.830, 20.071], ["M9", 19.830, 26.071], ["M9", 19.830, 32.071],
  ["M9", 19.830, 70.071], ["M9", 19.830, 76.071], ["M9", 19.830, 82.071],
  ["M9", 19.830, 120.071], ["M9", 19.830, 126.071], ["M9", 19.830, 132.071],
  ["M9", 19.830, 170.071], ["M9", 19.830, 176.071], ["M9", 19.830, 182.071],
  ["M9", 19.830, 220.071], ["M9", 19.830, 226.071], ["M9", 19.830, 232.071],
  ["M9", 19.830, 270.071], ["M9", 19.830, 276.071], ["M9", 19.830, 282.071],
  ["M9", 19.830, 320.071], ["M9", 19.830, 326.071], ["M9", 19.830, 332.071],
  ["M9", 69.830, 20.071], ["M9", 69.830, 26.071], ["M9", 69.830, 32.071],
  ["M9", 69.830, 70.071], ["M9", 69.830, 76.071], ["M9", 69.830, 82.071],
  ["M9", 69.830, 120.071], ["M9", 69.830, 126.071], ["M9", 69.830, 132.071],
  ["M9", 69.830, 170.071], ["M9", 69.830, 176.071], ["M9", 69.830, 182.071],
  ["M9", 69.830, 220.071], ["M9", 69.830, 226.071], ["M9", 69.830, 232.071],
  ["M9", 69.830, 270.071], ["M9", 69.830, 276.071], ["M9", 69.830, 282.071],
  ["M9", 69.830, 320.071], ["M9", 69.830, 326.071], ["M9", 69.830, 332.071],
  ["M9", 119.830, 20.071], ["M9", 119.830, 26.071], ["M9", 119.830, 32.071],
  ["M9", 119.830, 70.071], ["M9", 119.830, 76.071], ["M9", 119.830, 82.071],
  ["M9", 119.830, 120.071], ["M9", 119.830, 126.071], ["M9", 119.830, 132.071],
  ["M9", 119.830, 170.071], ["M9", 119.830, 176.071], ["M9", 119.830, 182.071],
  ["M9", 119.830, 220.071], ["M9", 119.830, 226.071], ["M9", 119.830, 232.071],
  ["M9", 119.830, 270.071], ["M9", 119.830, 276.071], ["M9", 119.830, 282.071],
  ["M9", 119.830, 320.071], ["M9", 119.830, 326.071], ["M9", 119.830, 332.071],
  ["M9", 169.830, 20.071], ["M9", 169.830, 26.071], ["M9", 169.830, 32.071],
  ["M9", 169.830, 70.071], ["M9", 169.830, 76.071], ["M9", 169.830, 82.071],
  ["M9", 169.830, 120.071], ["M9", 169.830, 126.071], ["M9", 169.830, 132.071],
  ["M9", 169.830, 170.071], ["M9", 169.830, 176.071], ["M9", 169.830, 182.071],
  ["M9", 169.830, 220.071], ["M9", 169.830, 226.071], ["M9", 169.830, 232.071],
  ["M9", 169.830, 270.071], ["M9", 169.830, 276.071], ["M9", 169.830, 282.071],
  ["M9", 169.830, 320.071], ["M9", 169.830, 326.071], ["M9", 169.830, 332.071],
  ["M9", 219.830, 20.071], ["M9", 219.830, 26.071], ["M9", 219.830, 32.071],
  ["M9", 219.830, 70.071], ["M9", 219.830, 76.071], ["M9", 219.830, 82.071],
  ["M9", 219.830, 120.071], ["M9", 219.830, 126.071], ["M9", 219.830, 132.071],
  ["M9", 219.830, 170.071], ["M9", 219.830, 176.071], ["M9", 219.830, 182.071],
  ["M9", 219.830, 220.071], ["M9", 219.830, 226.071], ["M9", 219.830, 232.071],
  ["M9", 219.830, 270.071], ["M9", 219.830, 276.071], ["M9", 219.830, 282.071],
  ["M9", 219.830, 320.071], ["M9", 219.830, 326.071], ["M9", 219.830, 332.071],
  ["M9", 269.830, 20.071], ["M9", 269.830, 26.071], ["M9", 269.830, 32.071],
  ["M9", 269.830, 70.071], ["M9", 269.830, 76.071], ["M9", 269.830, 82.071],
  ["M9", 269.830, 120.071], ["M9", 269.830, 126.071], ["M9", 269.830, 132.071],
  ["M9", 269.830, 170.071], ["M9", 269.830, 176.071], ["M9", 269.830, 182.071],
  ["M9", 269.830, 220.071], ["M9", 269.830, 226.071], ["M9", 269.830, 232.071],
  ["M9", 269.830, 270.071], ["M9", 269.830, 276.071], ["M9", 269.830, 282.071],
  ["M9", 269.830, 320.071], ["M9", 269.830, 326.071], ["M9", 269.830, 332.071],
  ["M9", 319.830, 20.071], ["M9", 319.830, 26.071], ["M9", 319.830, 32.071],
  ["M9", 319.830, 70.071], ["M9", 319.830, 76.071], ["M9", 319.830, 82.071],
  ["M9", 319.830, 120.071], ["M9", 319.830, 126.071], ["M9", 319.830, 132.071],
  ["M9", 319.830, 170.071], ["M9", 319.830, 176.071], ["M9", 319.830, 182.071],
  ["M9", 319.830, 220.071], ["M9", 319.830, 226.071], ["M9", 319.830, 232.071],
  ["M9", 319.830, 270.071], ["M9", 319.830, 276.071], ["M9", 319.830, 282.071],
  ["M9", 319.830, 320.071], ["M9", 319.830, 326.071], ["M9", 319.830, 332.071],
  ["M9", 369.830, 20.071], ["M9", 369.830, 26.071], ["M9", 369.830, 32.071],
  ["M9", 369.830, 70.071], ["M9", 369.830, 76.071], ["M9", 369.830, 82.071],
  ["M9", 369.830, 120.071], ["M9", 369.830, 126.071], ["M9", 369.830, 132.071],
  ["M9", 369.830, 170.071], ["M9", 369.830, 176.071], ["M9", 369.830, 182.071],
  ["M9", 369.830, 220.071], ["M9", 369.830, 226.071], ["M9", 369.830, 232.071],
  ["M9", 369.830, 270.071], ["M9", 369.830, 276.071], ["M9", 369.830, 282.071],
  ["M9", 369.830, 320.071], ["M9", 369.830, 326.071], ["M9", 369.830, 332.071],
  ["M9", 419.830, 20.071], ["M9", 419.830, 26.071], ["M9", 419.830, 32.071],
  ["M9", 419.830, 70.071], ["M9", 419.830, 76.071], ["M9", 419.830, 82.071],
  ["M9", 419.830, 120.071], ["M9", 419.830, 126.071], ["M9", 419.830, 132.071],
  ["M9", 419.830, 170.071], ["M9", 419.830, 176.071], ["M9", 419.830, 182.071],
  ["M9", 419.830, 220.071], ["M9", 419.830, 226.071], ["M9", 419.830, 232.071],
  ["M9", 419.830, 270.071], ["M9", 419.830, 276.071], ["M9", 419.830, 282.071],
  ["M9", 419.830, 320.071], ["M9", 419.830, 326.071], ["M9", 419.830, 332.071],
  ["M9", 469.830, 20.071], ["M9", 469.830, 26.071], ["M9", 469.830, 32.071],
  ["M9", 469.830, 70.071], ["M9", 469.830, 76.071], ["M9", 469.830, 82.071],
  ["M9", 469.830, 120.071], ["M9", 469.830, 126.071], ["M9", 469.830, 132.071],
  ["M9", 469.830, 170.071], ["M9", 469.830, 176.071], ["M9", 469.830, 182.071],
  ["M9", 469.830, 220.071], ["M9", 469.830, 226.071], ["M9", 469.830, 232.071],
  ["M9", 469.830, 270.071], ["M9", 469.830, 276.071], ["M9", 469.830, 282.071],
  ["M9", 469.830, 320.071], ["M9", 469.830, 326.071], ["M9", 469.830, 332.071],
  ["M9", 519.830, 20.071], ["M9", 519.830, 26.071], ["M9", 519.830, 32.071],
  ["M9", 519.830, 70.071], ["M9", 519.830, 76.071], ["M9", 519.830, 82.071],
  ["M9", 519.830, 120.071], ["M9", 519.830, 126.071], ["M9", 519.830, 132.071],
  ["M9", 519.830, 170.071], ["M9", 519.830, 176.071], ["M9", 519.830, 182.071],
  ["M9", 519.830, 220.071], ["M9", 519.830, 226.071], ["M9", 519.830, 232.071],
  ["M9", 519.830, 270.071], ["M9", 519.830, 276.071], ["M9", 519.830, 282.071],
  ["M9", 519.830, 320.071], ["M9", 519.830, 326.071], ["M9", 519.830, 332.071],
  ["M9", 569.830, 20.071], ["M9", 569.830, 26.071], ["M9", 569.830, 32.071],
  ["M9", 569.830, 70.071], ["M9", 569.830, 76.071], ["M9", 569.830, 82.071],
  ["M9", 569.830, 120.071], ["M9", 569.830, 126.071], ["M9", 569.830, 132.071],
  ["M9", 569.830, 170.071], ["M9", 569.830, 176.071], ["M9", 569.830, 182.071],
  ["M9", 569.830, 220.071], ["M9", 569.830, 226.071], ["M9", 569.830, 232.071],
  ["M9", 569.830, 270.071], ["M9", 569.830, 276.071], ["M9", 569.830, 282.071],
  ["M9", 569.830, 320.071], ["M9", 569.830, 326.071], ["M9", 569.830, 332.071],
  ["M9", 619.830, 20.071], ["M9", 619.830, 26.071], ["M9", 619.830, 32.071],
  ["M9", 619.830, 70.071], ["M9", 619.830, 76.071], ["M9", 619.830, 82.071],
  ["M9", 619.830, 120.071], ["M9", 619.830, 126.071], ["M9", 619.830, 132.071],
  ["M9", 619.830, 170.071], ["M9", 619.830, 176.071], ["M9", 619.830, 182.071],
  ["M9", 619.830, 220.071], ["M9", 619.830, 226.071], ["M9", 619.830, 232.071],
  ["M9", 619.830, 270.071], ["M9", 619.830, 276.071], ["M9", 619.830, 282.071],
  ["M9", 619.830, 320.071], ["M9", 619.830, 326.071], ["M9", 619.830, 332.071],
  ["M9", 669.830, 20.071], ["M9", 669.830, 26.071], ["M9", 669.830, 32.071],
  ["M9", 669.830, 70.071], ["M9", 669.830, 76.071], ["M9", 669.830, 82.071],
  ["M9", 669.830, 120.071], ["M9", 669.830, 126.071], ["M9", 669.830, 132.071],
  ["M9", 669.830, 170.071], ["M9", 669.830, 176.071], ["M9", 669.830, 182.071],
  ["M9", 669.830, 220.071], ["M9", 669.830, 226.071], ["M9", 669.830, 232.071],
  ["M9", 669.830, 270.071], ["M9", 669.830, 276.071], ["M9", 669.830, 282.071],
  ["M9", 669.830, 320.071], ["M9", 669.830, 326.071], ["M9", 669.830, 332.071],
]

# Layout of the B0 stepping
# The routed A0 top with the change made from spare cells, and the patched RTL synthesized by the A0 rule
# ('make b0-top'). The replica's views above are the B0 replica's.
[files]
synth = "$b0/elgafar_lpm/1_synth.v"
def = "$b0/elgafar_lpm/6_final.def"
gds = "$b0/elgafar_lpm/6_final.gds"

# Metal-only change against the routed A0 layout, whose build folder holds the B0 folder
[frozen]
start = "$b0/../elgafar_lpm/6_final.def"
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
