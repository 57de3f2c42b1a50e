# Elgafar-LPM replica: the specification's limits
kind = "block"
kit = "asap7"
# Ceiling for synthesized cells, twice the estimate of about 24,000, because synthesis settings alone move
# the count by half. The planned size stands in the specification.
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Outline at RTL freeze: 159 x 159 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 25281
