# -----------------------------------------------------------------------------
# slice_global_place.tcl
# Port buffers, global placement and scan stitching
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
load_slice_stage $platform $nldm $corner $out_dir/2_4_scan_swap.odb

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
set density 0.62

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# First placement and stitching
# -----------------------------------------------------------------------------
# The chains are ordered from this placement, then the cells are placed
# again with the chains and timing in view.
global_placement -density $density -skip_routability
source [file join [file dirname [info script]] slice_scan_stitch.tcl]

global_placement -density $density -timing_driven -incremental

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out_dir/reports/global.rpt
report_tns -digits 1 >> $out_dir/reports/global.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out_dir/reports/global.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out_dir/reports/global.rpt

save_slice_stage $out_dir 3_1_global
