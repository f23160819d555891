# -----------------------------------------------------------------------------
# detail_route.tcl
# Top detailed route on M2 to M7
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(TOP_IN_DB) $::env(TOP_OUT)/6_1_grt.odb
source [file join [file dirname [info script]] stage.tcl]

# =============================================================================
# Route
# =============================================================================
set drc_report $out_dir/reports/route_drc.rpt
file mkdir $out_dir/reports
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_time_limit $route_time_limit -droute_end_iter $route_end_iteration -verbose 1

# The router writes one marker block a violation; an empty or missing
# report after a full route means none are left.
set violations 0
if {[file exists $drc_report]} {
    set in [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $in]]
    close $in
}
puts "router violations: $violations"

# =============================================================================
# Report
# =============================================================================
estimate_parasitics -global_routing
report_stage detail_route
set out [open $out_dir/reports/detail_route.rpt a]
puts $out "router violations $violations"
close $out

save_stage 6_2_route

if {$violations > 0} {
    puts "FAULT detailed route left $violations violations, see $drc_report"
    if {$stop_on_faults} { error "detailed route left $violations violations" }
}
