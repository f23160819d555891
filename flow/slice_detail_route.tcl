# -----------------------------------------------------------------------------
# slice_detail_route.tcl
# Slice detailed route on M2 to M6
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1
load_slice_stage $platform $nldm $corner $out_dir/5_1_grt.odb

set_routing_layers -signal M2-M6 -clock M4-M6

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
set drc_report $out_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

# The router writes one marker block a violation; an empty or missing
# report after a full route means none are left.
set violations 0
if {[file exists $drc_report]} {
    set in [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $in]]
    close $in
}
puts "router violations: $violations"
if {$violations > 0} {
    error "detailed route left $violations violations, see $drc_report"
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_slice_stage $out_dir/reports/detail_route.rpt

save_slice_stage $out_dir 5_2_route
