# -----------------------------------------------------------------------------
# cbc_top_b.toml
# Sign-off configuration of the stepping B top level
# -----------------------------------------------------------------------------
# Stepping B is stepping A's routed top with ECO 2 (Kippen-CBC interface
# specification, section 8.3), built on stepping B's slice. Modes, macros,
# crossings and port budgets are stepping A's and must follow
# signoff/cbc_top.toml.
include = ["signoff/cbc_top.limits.toml", "signoff/cbc_top.sources.toml", "$build/cbc_top_b/frozen_except.toml"]
design  = "$build/stepping_b/design.json"

# Build folder, which -D build=FOLDER points at another copy
[vars]
build = "build"

# The routed netlist is compared with the synthesis of stepping B's RTL.
[files]
synth = "$build/cbc_top_b/synth.v"
def   = "$build/cbc_top_b/final.def"
gds   = "$build/cbc_top_b/final.gds"

# Stepping A's floorplan, pins, clock tree and placement stay. The cells
# that the ECO removes and the flops that it adds to clock leaves are listed
# by the ECO stage, with its reason, in the included file.
[frozen]
start = "$build/cbc_top/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO 2 bounds. Gates and flops are counted by make top-b-bounds, and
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
sdc  = ["constraints/cbc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cbc_top.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Stepping B's slice, by the views and GDS of its ECO layout. The top passes
# only on that slice's own whole run on the same GDS and RTL.
[[macro]]
name   = "cbc_slice"
lef    = "$build/cbc_slice_b/views/cbc_slice.lef"
gds    = "$build/cbc_slice_b/6_final.gds"
lib    = { slow = "$build/cbc_slice_b/views/cbc_slice_SS.lib", typical = "$build/cbc_slice_b/views/cbc_slice_TT.lib", fast = "$build/cbc_slice_b/views/cbc_slice_FF.lib" }
report = "$build/signoff/cbc_slice_b/report.json"

# Scan is stitched after synthesis
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# Ports that the interface leaves without function
[[allow]]
what   = "constant_output"
names  = ["stream_out_tkeep"]
reason = "stream_out carries whole beats, so every byte is valid and tkeep is all ones"

[[allow]]
what   = "unread_input"
names  = ["stream_in_tkeep"]
reason = "payload is stored in whole beats, so stream_in_tkeep is ignored"

[[allow]]
what   = "unread_input"
names  = ["lookup0_req_data[66]", "lookup0_req_data[67]", "lookup0_req_data[68]", "lookup0_req_data[69]",
          "lookup0_req_data[70]", "lookup0_req_data[71]", "lookup1_req_data[66]", "lookup1_req_data[67]",
          "lookup1_req_data[68]", "lookup1_req_data[69]", "lookup1_req_data[70]", "lookup1_req_data[71]"]
reason = "request bits 71 to 66 are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "only htrans[1] tells a transfer from IDLE or BUSY, and NONSEQ and SEQ are served alike"

# Reset and fabric crossings
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_west_reset.stage", "u_east_reset.stage"]
reason = "port gate copies: cleared at once by the reset port and released one cycle after the synchronized reset, which is their data input, given the minimum reset width of four rising edges of each clock (Kippen-CBC interface specification, section 1.2)"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
reason = "asynchronous resets, released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.u_ahb_slave.req_toggle", "u_reg_block.u_reg_bridge.ack_toggle"]
reason = "register bridge request and acknowledge toggles, each through two flops in the other domain"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.g_sync_assert.stage3", "u_fab_reset_sync.stage2"]
reason = "each domain sees the other's synchronized reset through its own synchronizer and two plain flops, given the minimum reset width of four rising edges of each clock (Kippen-CBC interface specification, section 1.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.u_ahb_slave.req_addr", "u_reg_block.u_ahb_slave.req_write", "u_reg_block.u_ahb_slave.req_wdata"]
reason = "held by the AHB-Lite slave until the acknowledge, and taken by the bridge when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.u_reg_bridge.ack_rdata"]
to     = ["u_reg_block.u_ahb_slave.read_data"]
reason = "held by the bridge until the next request, and taken by the slave when the synchronized acknowledge toggle changes"

# -----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# -----------------------------------------------------------------------------
# Resets are bounded by one core period into registers; the budget below
# covers their path through the synchronizer's clear to the gated outputs.
[[timing.port]]
name     = "core_rst_n"
input_ns = [0.0, 0.1]

[[timing.port]]
name     = "fab_rst_n"
input_ns = [0.0, 0.1]

# Scan ports in the functional mode carry no traffic but keep a budget
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Scan shift at 100 MHz, every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
