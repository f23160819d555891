# -----------------------------------------------------------------------------
# cbc_slice_b_sram.toml
# Stepping B slice power and drop with 1.2 mW a SRAM
# -----------------------------------------------------------------------------
# As signoff/cbc_slice_sram.toml, on stepping B's slice.
# Only power and ir are run from it (make ir-sram-b).
include = ["signoff/cbc_slice_b.toml"]
name    = "cbc_slice_b"

[power]
macro_mw.fakeram_256x64  = 1.2
macro_mw.fakeram_256x128 = 1.2
