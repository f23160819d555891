# -----------------------------------------------------------------------------
# global_route.tcl
# Top global route on M2 to M7 and repair on its wires
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(TOP_IN_DB) $::env(TOP_OUT)/5_3_hold.odb
source [file join [file dirname [info script]] stage.tcl]

# =============================================================================
# Spine
# =============================================================================
# The spine between the slice rows may carry at most $spine_wires signal
# wires at any cut. Its horizontal layers keep that share of their tracks
# for the router, so that a cut that would carry more overflows, and the
# router takes the excess over the slices on the bands and M7. Its M6 is
# closed: the band runs keep to M6 and M7, and with spine M6 open 68 of the
# 228 west-going runs took the spine to the west end (run top_route_013).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set slices [find_macros $slice_master]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_low  [tcl::mathfunc::max {*}[lmap inst $slices {
    expr {[[$inst getBBox] yMax] < $middle_y ? [[$inst getBBox] yMax] : [$die yMin]}}]]
set spine_high [tcl::mathfunc::min {*}[lmap inst $slices {
    expr {[[$inst getBBox] yMin] > $middle_y ? [[$inst getBBox] yMin] : [$die yMax]}}]]
set spine_west [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
set spine_east [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]

set tracks 0
foreach name $spine_layers {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $name]]
    foreach y [$grid getGridY] {
        if {$y > $spine_low && $y < $spine_high} { incr tracks }
    }
}
set spine_keep [expr {double($spine_wires) / $tracks}]
set spine_box  [lmap value [list $spine_west $spine_low $spine_east $spine_high] {expr {double($value) / $dbu}}]
foreach name $spine_layers {
    set_global_routing_region_adjustment $spine_box -layer $name -adjustment [expr {1.0 - $spine_keep}]
}
set_global_routing_region_adjustment $spine_box -layer $spine_closed -adjustment 1.0
puts [format "global route: the spine keeps %d of its %d tracks on %s (%.0f%%)" \
    $spine_wires $tracks $spine_layers [expr {100 * $spine_keep}]]

# =============================================================================
# Reserved bands
# =============================================================================
# The router may fill each band to the plan's share of its M6 tracks, so that
# the payload buses, the crossing groups and other top nets spread over both
# bands of a row, and a band that would fill beyond it overflows.
foreach inst $slices {
    foreach box [band_boxes $inst] {
        set_global_routing_region_adjustment [lmap value $box {expr {double($value) / $dbu}}] \
            -layer M6 -adjustment [expr {1.0 - $band_share}]
    }
}

# =============================================================================
# Route
# =============================================================================
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

global_route -allow_congestion -guide_file $out_dir/6_1_grt.guide \
    -congestion_report_file $out_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage global_route

# =============================================================================
# Repair
# =============================================================================
# Timing repairs on the routed estimate, with the touched nets routed again.
# Limits are left to the earlier stages: a repair_design here buffered 14,000
# nets that run over the slices for sharper edges, which no limit asks for,
# and the 15,000 buffers took another 5,000 hold buffers.
global_route -start_incremental -allow_congestion
keep_port_nets 1
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
keep_port_nets 0
detailed_placement
check_placement
global_connect
global_route -end_incremental -allow_congestion

# =============================================================================
# Report
# =============================================================================
estimate_parasitics -global_routing
report_stage global_route_repair

save_stage 6_1_grt
