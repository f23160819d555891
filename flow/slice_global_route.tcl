# -----------------------------------------------------------------------------
# slice_global_route.tcl
# Slice global route on M2 to M6
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1
load_slice_stage $platform $nldm $corner $out_dir/4_3_hold.odb

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
# M1 holds the cell pins and rails only. M6 is free outside the reserved
# bands, whose routing obstructions come from the floorplan.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
global_route -guide_file $out_dir/5_1_grt.guide \
    -congestion_report_file $out_dir/reports/congestion.rpt -verbose

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_slice_stage $out_dir/reports/global_route.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out_dir/reports/global_route.rpt

save_slice_stage $out_dir 5_1_grt
