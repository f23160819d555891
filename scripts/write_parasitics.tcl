# -----------------------------------------------------------------------------
# write_parasitics.tcl
# Extracted parasitics of a routed layout
# -----------------------------------------------------------------------------
read_db $::env(PARASITICS_DB)

# A layout with routing faults is extracted through the hook, which keeps
# grounded parasitics where the default keeps none.
if {[info exists ::env(EXTRACT_HOOK)]} {
    source $::env(EXTRACT_HOOK)
    extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
write_spef $::env(PARASITICS_OUT)
