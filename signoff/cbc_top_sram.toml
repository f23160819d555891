# -----------------------------------------------------------------------------
# cbc_top_sram.toml
# Top power and drop with 1.2 mW a SRAM
# -----------------------------------------------------------------------------
# As signoff/cbc_slice_sram.toml for the top's eight SRAMs. Each slice copy
# draws the power of the slice's own run with 1.2 mW a SRAM (11.463 mW, run
# ir_sram_001), in place of the power of its sign-off run.
# Only power and ir are run from it (make ir-sram).
include = ["signoff/cbc_top.toml"]
name    = "cbc_top"

[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.cbc_slice       = 11.463
