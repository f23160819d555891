# -----------------------------------------------------------------------------
# write_parasitics.tcl
# Extracted parasitics of a routed layout
# -----------------------------------------------------------------------------
read_db $::env(PARASITICS_DB)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PARASITICS_OUT)
