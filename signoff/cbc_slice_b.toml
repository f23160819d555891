# -----------------------------------------------------------------------------
# cbc_slice_b.toml
# Sign-off configuration of the stepping B slice
# -----------------------------------------------------------------------------
# Stepping B is stepping A's routed slice with ECO 1 (Kippen-CBC interface
# specification, section 8.2). Modes, macros, scan and port budgets are
# stepping A's and must follow signoff/cbc_slice.toml.
include = ["signoff/cbc_slice.limits.toml", "$build/cbc_slice_b/frozen_except.toml"]
design  = "$build/stepping_b/designs/cbc_slice.json"

# Build folder, which -D build=FOLDER points at another copy
[vars]
build = "build"

# The routed netlist is compared with the synthesis of stepping B's RTL.
[files]
synth = "$build/cbc_slice_b/synth.v"
def   = "$build/cbc_slice_b/6_final.def"
gds   = "$build/cbc_slice_b/6_final.gds"

# Stepping A's floorplan, pins, clock tree and placement stay. The cells
# that the ECO adds and removes are listed by the ECO stage, with its reason,
# in the included file.
[frozen]
start = "$build/cbc_slice/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO 1 bounds. Gates and flops are counted by make slice-b-bounds, and
# the share of stepping A's cells moved or removed is kept here as well.
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "eco_moved_pct"
value  = "100 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max    = 1

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cbc_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cbc_slice.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The slice has no reset synchronizer to bypass, so test_mode reaches no
# logic. The port stays so that both levels share one test interface
# (Kippen-CBC architecture plan, section 2).
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice keeps the common test port, but only the top's reset synchronizers read it"

# Scan is stitched after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Port budgets, from the pin map and the top floorplan
# -----------------------------------------------------------------------------
# The default rows hold the register link, reset and scan, which the top
# drives or takes near the slice. The lookup and payload groups and the
# events run to an end of the die and take 36% of the period.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "queue_used*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "queue_used*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rsp_*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ready"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cmd_valid"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cmd_valid"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cmd_data*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "cmd_data*"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "cmd_ready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "cmd_ready"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "free_ack"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "free_ack"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "evict_ack"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "evict_ack"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "events*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "events*"
modes = ["shift"]
output_ns = [0.0, 3.6]
