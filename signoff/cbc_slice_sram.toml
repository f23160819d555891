# -----------------------------------------------------------------------------
# cbc_slice_sram.toml
# Slice power and drop with 1.2 mW a SRAM
# -----------------------------------------------------------------------------
# The specification sets the static drop with each SRAM at 1.2 mW. The
# workload gives the SRAMs their Liberty power only, about 0.15 mW each since
# their clocks are gated when idle, so this run adds 1.2 mW to every SRAM.
# Only power and ir are run from it (make ir-sram).
include = ["signoff/cbc_slice.toml"]
name    = "cbc_slice"

[power]
macro_mw.fakeram_256x64  = 1.2
macro_mw.fakeram_256x128 = 1.2
