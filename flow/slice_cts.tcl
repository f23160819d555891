# -----------------------------------------------------------------------------
# slice_cts.tcl
# Slice core_clk tree with SRAM clocks on the register tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
load_slice_stage $platform $nldm $corner $out_dir/3_2_place.odb

set block [ord::get_db_block]

set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------
# LVT buffers only. The skew bound keeps the port registers well inside the
# 30 ps that interface paths allow.
#
# Each SRAM clock comes from a clock gate of its own, and the builder treats
# that gate as a leaf of the register tree and balances the gate and the
# SRAM pin against the registers. Taking the SRAM pins off during the build
# (the usual cure for a separate macro tree) left them 170 to 200 ps late,
# so they stay connected.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -max_skew 25 -max_slew 45 -apply_ndr none

detailed_placement
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# Latency and skew at the registers, then the arrival at each SRAM clock
# pin, which must fall inside the registers' spread.
estimate_parasitics -placement
set report $out_dir/reports/cts.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

set out [open $report a]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    set arrival [get_property $pin arrival_max_rise]
    puts $out [format "sram clock %-40s %7.1f ps" [$inst getName] $arrival]
}
close $out

save_slice_stage $out_dir 4_1_cts
