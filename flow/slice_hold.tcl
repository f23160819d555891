# -----------------------------------------------------------------------------
# slice_hold.tcl
# Slice hold repair at the slow and fast corners
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]

# Both corners are loaded, so that hold cells added for FF are timed for
# setup at SS in the same pass.
set ::clock_tree_built 1
load_slice_stage $platform $nldm {SS FF} $out_dir/4_2_cts_repair.odb

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# The SRAM inputs ask about 50 ps of hold. The margin covers the spread
# between this estimate and extracted wires, and the few ps that flat timing
# of the top loses against the slice alone.
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
detailed_placement
source [file join [file dirname [info script]] rail_vias.tcl]
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_slice_stage $out_dir/reports/hold.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out_dir/reports/hold.rpt

save_slice_stage $out_dir 4_3_hold
