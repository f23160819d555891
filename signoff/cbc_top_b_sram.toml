# -----------------------------------------------------------------------------
# cbc_top_b_sram.toml
# Stepping B top power and drop with 1.2 mW a SRAM
# -----------------------------------------------------------------------------
# As signoff/cbc_top_sram.toml, on stepping B's top. Each slice copy draws
# the power of stepping B's slice run with 1.2 mW a SRAM (11.464 mW, run
# ir_sram_002).
# Only power and ir are run from it (make ir-sram-b).
include = ["signoff/cbc_top_b.toml"]
name    = "cbc_top_b"

[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.cbc_slice       = 11.464
