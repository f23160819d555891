# Kippen-CBC top level, 900 MHz grade of stepping B: the specification's limits
kind = "block"
kit = "asap7"

# Planned size about 41,500 cells of the top's own (stepping B's 40,300 and the
# grade's skid words, queue words and counter stages); the ceiling allows for
# synthesis settings
cells = 83000

[limits]
# 3% per rail in all, shared out: 2% at the top, 1% inside each slice
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 1.111

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# Port budgets are absolute and the same as at 800 MHz
# Compression-engine streams
[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Lookup ports
[[timing.port]]
name = "lookup*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# NoC AXI4 master
[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite registers on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Every other port, in every mode: clocks, resets and test ports
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Hit latency, port to port, without contention
[[goal]]
figure = "bench_hit_latency_cycles"
max = 11

# Payload moves 32 bytes per cycle each way
[[goal]]
figure = "bench_payload_write_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_payload_read_bytes_per_cycle"
min = 32.0

# Same outline as steppings A and B: 400.896 x 250.560 um (1.6:1), die and core alike;
# the band is narrower than one site column or one row
[[goal]]
figure = "die_area_um2"
min = 100445.0
max = 100452.0
