# Elgafar-LPM top level: the specification's limits
kind = "block"
kit = "asap7"
# Ceiling for synthesized cells, twice the estimate of about 12,000, because synthesis settings alone move
# the count by half. The planned size stands in the specification.
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.300, 0.300]

[[timing.clock]]
name = ["clk_core", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Pipeline key links, parser adjacent
[[timing.port]]
name = ["key*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

# Pipeline results
[[timing.port]]
name = ["result*"]
modes = ["func"]
output_ns = [0.0, 0.500]

# APB
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Sustained lookup rate over all eight pipelines, and the result latency bound
[[goal]]
figure = "bench_lookups_per_cycle"
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Outline at RTL freeze: 686.016 x 358.290 um, two rows of four replicas with 10 um channels and the spine
[[goal]]
figure = "die_area_um2"
max = 245793
