# -----------------------------------------------------------------------------
# slice_eco.tcl
# ECO 1 on stepping A's routed slice
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow slice_setup.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(ECO_HOOK)
set ::clock_tree_built 1
load_slice_stage $platform $nldm $corner $::env(ECO_A_DB)

set block [ord::get_db_block]
file mkdir $out_dir/reports

set_routing_layers -signal M2-M6 -clock M4-M6

# =============================================================================
# Stepping A
# =============================================================================
remove_fillers
set stepping_a [eco_snapshot $block]
set wired_a    [eco_wired_nets $block]

global_route -start_incremental

# =============================================================================
# Stepping B logic
# =============================================================================
set changed [eco_take_netlist $::env(ECO_TARGET)]
puts "eco: $changed nets with other pins"

lassign [eco_compare $block $stepping_a] added removed
puts "eco: [llength $added] cells added, [llength $removed] removed"
puts "eco: [eco_behind_port_buffers $block $added] new gate inputs moved behind port buffers"
if {![llength $added] && ![llength $removed]} { error "eco: the target netlist changes nothing" }

# =============================================================================
# Placement
# =============================================================================
# Stepping A's cells are locked, so that the placer and the rail via step
# move only the new cells.
eco_place_new $block $added 20
source [file join [file dirname [info script]] .. flow rail_vias.tcl]
eco_release $block $stepping_a
check_placement

# A new flop, if any, joins the clock leaf and chain of its nearest flop.
set new_flops [lmap inst $added {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set inst
}]
foreach entry [eco_stitch_new $block $new_flops] {
    puts [format "scan: %s after %s, %s um apart" {*}$entry]
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# =============================================================================
# Route
# =============================================================================
# Every net that lost its wires in the edit, or touches a new cell, is
# routed again, and every other net keeps its wires.
set rerouted [eco_unwire_touched $block $added $wired_a]
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental

# The deck asks 23 to 30 nm between the corners of two V1 cuts, and the
# router knows only the 18 nm of V1.S.1, so each rail via array gets a V1
# blockage 12 nm wider all round for the route, as in stepping A's route.
# Stepping A's wiring was routed with the same blockages but may reach into
# them by its patches, and each blockage that it reaches into is dropped, so
# that the router leaves stepping A's wires alone.
set keepouts [eco_rail_keepouts $block V1 0.012]
if {![llength $keepouts]} { error "rail cut keep-out: no rail V1 cut found" }
set crossing_report $out_dir/reports/eco_keepout_check.rpt
file delete $crossing_report
detailed_route -check_only -output_drc $crossing_report -bottom_routing_layer M2 -top_routing_layer M6
set placed_keepouts [llength $keepouts]
set keepouts [eco_drop_crossed_keepouts $keepouts $crossing_report]
puts "rail cut keep-out: [llength $keepouts] of $placed_keepouts V1 blockages kept"

set drc_report $out_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

set violations [eco_route_violations $drc_report]
puts "router violations: $violations"
if {$violations > 0} { error "eco: detailed route left $violations violations, see $drc_report" }

# =============================================================================
# Filler and checks
# =============================================================================
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

set faults [eco_layout_faults $block $stepping_a $out_dir/reports]

set longest [eco_scan_chains $block $out_dir/reports/scan_chains.rpt slice]
if {$longest > 1000} { lappend faults "scan: a chain holds $longest flops" }

# =============================================================================
# Report
# =============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/reports/eco_SS.spef
read_spef $out_dir/reports/eco_SS.spef
report_slice_stage $out_dir/reports/eco.rpt
eco_report $out_dir/reports/eco.rpt $block $stepping_a $added $removed $rerouted $violations
report_checks -path_delay max -through [eco_output_pins $block $added] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out_dir/reports/eco.rpt

eco_frozen_except $out_dir/frozen_except.toml $added $removed \
    "ECO 1 replaces the class search with the cells of stepping B's synthesis, placed beside their fan-in, and removes the cells that drive nothing once it is in"

if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    error "slice eco: [llength $faults] faults"
}

save_slice_stage $out_dir 6_final
