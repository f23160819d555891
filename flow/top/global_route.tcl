# -----------------------------------------------------------------------------
# global_route.tcl
# Top global route on M2 to M7 and repair on its wires
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(TOP_IN_DB) $::env(TOP_OUT)/5_3_hold.odb
source [file join [file dirname [info script]] stage.tcl]

# =============================================================================
# Route
# =============================================================================
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

global_route -allow_congestion -guide_file $out_dir/6_1_grt.guide \
    -congestion_report_file $out_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route

# =============================================================================
# Repair
# =============================================================================
# Timing repairs on the routed estimate, with the touched nets routed again.
# Limits are left to the earlier stages: a repair_design here buffered 14,000
# nets that run over the slices for sharper edges, which no limit asks for,
# and the 15,000 buffers took another 5,000 hold buffers.
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_connect
global_route -end_incremental -allow_congestion

# =============================================================================
# Report
# =============================================================================
estimate_parasitics -global_routing
report_stage global_route_repair

save_stage 6_1_grt
