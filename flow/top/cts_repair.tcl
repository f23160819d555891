# -----------------------------------------------------------------------------
# cts_repair.tcl
# Top setup and limit repair behind the clock tree
# -----------------------------------------------------------------------------

# The constraints are read once the tree stands, so the port budgets count
# from the registers' mean clock arrival and the clocks are propagated.
set ::clock_tree_built 1
set ::env(TOP_IN_DB) $::env(TOP_OUT)/5_1_cts.odb
source [file join [file dirname [info script]] stage.tcl]

estimate_parasitics -placement
report_stage cts_timing

# =============================================================================
# Repair
# =============================================================================
keep_port_nets 1
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
keep_port_nets 0
detailed_placement
check_placement
global_connect

# =============================================================================
# Report
# =============================================================================
estimate_parasitics -placement
report_stage cts_repair

save_stage 5_2_cts_repair
