# -----------------------------------------------------------------------------
# hold.tcl
# Top hold repair at the slow and fast corners
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(TOP_IN_DB) $::env(TOP_OUT)/5_2_cts_repair.odb
source [file join [file dirname [info script]] stage.tcl]

estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================
# The margin covers the spread between this estimate and extracted wires.
keep_port_nets 1
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
keep_port_nets 0
detailed_placement
check_placement
global_connect

# =============================================================================
# Report
# =============================================================================
estimate_parasitics -placement
report_stage hold

save_stage 5_3_hold
