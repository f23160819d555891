# -----------------------------------------------------------------------------
# slice_cts_repair.tcl
# Slice setup repair behind the clock tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]

# The constraints are read once the tree stands, so the port budgets count
# from the registers' mean clock arrival and the clock is propagated.
set ::clock_tree_built 1
load_slice_stage $platform $nldm $corner $out_dir/4_1_cts.odb

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_slice_stage $out_dir/reports/cts_repair.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out_dir/reports/cts_repair.rpt

save_slice_stage $out_dir 4_2_cts_repair
