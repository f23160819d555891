# -----------------------------------------------------------------------------
# top_eco.tcl
# ECO 2 on stepping A's routed top
# -----------------------------------------------------------------------------
set ::clock_tree_built 1
set ::env(TOP_IN_DB) $::env(ECO_A_DB)
source [file join [file dirname [info script]] .. flow top stage.tcl]
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(ECO_HOOK)
source $::env(MEND_HOOK)
source $::env(EXTRACT_HOOK)

set block [ord::get_db_block]
file mkdir $out_dir/reports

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
set port_buffers [eco_port_buffers $block]
set changed [eco_take_netlist $::env(ECO_TARGET)]
puts "eco: $changed nets with other pins"
puts "eco: port buffers put back: [eco_restore_port_buffers $block $port_buffers]"

lassign [eco_compare $block $stepping_a] added removed
puts "eco: [llength $added] cells added, [llength $removed] removed"
puts "eco: [eco_behind_port_buffers $block $added] new gate inputs moved behind port buffers"
if {![llength $added] && ![llength $removed]} { error "eco: the target netlist changes nothing" }

# =============================================================================
# Placement
# =============================================================================
eco_place_new $block $added 20
eco_release $block $stepping_a
check_placement

# =============================================================================
# New flops on clock leaves and chains
# =============================================================================
set new_flops [lmap inst $added {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set inst
}]
set stitched [eco_stitch_new $block $new_flops]
foreach entry $stitched {
    lassign $entry flop neighbour distance
    puts "scan: $flop after $neighbour, $distance um apart, on its clock leaf"
}
global_connect

# =============================================================================
# Route
# =============================================================================
set rerouted [eco_unwire_touched $block $added $wired_a]
puts "eco: [llength $rerouted] nets to route again"
global_route -end_incremental -allow_congestion

# Stepping A's top leaves router markers of its own, and each repair pass
# of the router reworks their regions. With stepping A's twelve passes the
# route left 18,685 markers and with one 18,565, against 14,397 that the
# router counts in stepping A, and with none 11,863 (run eco_002). The route
# therefore ends after its first round on the touched nets, and its markers
# are counted, not refused.
set eco_route_end_iteration 0
set drc_report $out_dir/reports/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -droute_time_limit $route_time_limit -droute_end_iter $eco_route_end_iteration -verbose 1
set routed [eco_route_violations $drc_report]
puts "router violations: $routed"

# The markers are then mended in place, as in stepping A's own ECO stage.
set violations [eco_mend_route]
puts "router markers left after the mend: $violations"

# =============================================================================
# Filler and checks
# =============================================================================
filler_placement $filler_cells
global_connect

set faults [eco_layout_faults $block $stepping_a $out_dir/reports]
set longest [eco_scan_chains $block $out_dir/reports/scan_chains.rpt top]
if {$longest > 1000} { lappend faults "scan: a chain holds $longest flops" }

# =============================================================================
# Final database
# =============================================================================
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog $out_dir/final.v

eco_frozen_except $out_dir/frozen_except.toml $added $removed \
    "ECO 2 adds the threshold register, its compare and decode from stepping B's synthesis beside their fan-in, puts the new flops on the clock leaf and scan chain of a neighbour, and removes the cells that drive nothing once it is in"

# =============================================================================
# Report
# =============================================================================
extract_routed $platform_dir/rcx_patterns.rules
report_stage eco
eco_report $out_dir/reports/eco.rpt $block $stepping_a $added $removed $rerouted $violations
set out [open $out_dir/reports/eco.rpt a]
puts $out "router violations $routed after the route, $violations after the mend"
foreach entry $stitched { puts $out [format "scan: %s after %s, %s um" {*}$entry] }
close $out
report_checks -path_delay max -through [eco_output_pins $block $added] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out_dir/reports/eco.rpt
report_checks -path_delay min -through [eco_output_pins $block $added] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $out_dir/reports/eco.rpt

# =============================================================================
# Netlist without scan outputs
# =============================================================================
# The RTL ties the top's own scan outputs low and the layout drives them
# from the chains, so equivalence compares the netlist without them.
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set net [$bterm getNet]
        if {$net ne "NULL"} { $net setDoNotTouch 0 }
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $out_dir/final_scanless.v

if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    set out [open $out_dir/reports/eco.rpt a]
    foreach fault $faults { puts $out "FAULT $fault" }
    close $out
    if {$stop_on_faults} { error "top eco: [llength $faults] faults" }
}
