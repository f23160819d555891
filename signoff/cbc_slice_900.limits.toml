# Kippen-CBC slice partition, 900 MHz grade of stepping B: the specification's limits
kind = "block"
kit = "asap7"

# Planned size about 22,000 cells, as stepping B; the ceiling allows for synthesis settings
cells = 44000

[limits]
# 3% per rail in all, shared out: 1% inside the slice, 2% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Each slice accepts one lookup per cycle, less one cycle per tag write
[[goal]]
figure = "bench_slice_lookup_pct"
min = 100.0

# Same outline as steppings A and B: 119.016 x 119.340 um, die and core alike;
# the band is narrower than one site column or one row
[[goal]]
figure = "die_area_um2"
min = 14200.5
max = 14206.0
