# -----------------------------------------------------------------------------
# slice_place.tcl
# Slice design repair, timing repair, detailed placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
load_slice_stage $platform $nldm $corner $out_dir/3_1_global.odb

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
improve_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -placement
set report $out_dir/reports/place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Vt mix and cell area, taps and macros aside
set counts {L 0 SL 0 other 0}
set area 0.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} { set vt other }
    dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set out [open $report a]
puts $out [format "cells %d  area %.1f um2  LVT %d  SLVT %d (%.1f %%)  other %d" $cells $area \
    [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts other]]
close $out

save_slice_stage $out_dir 3_2_place
