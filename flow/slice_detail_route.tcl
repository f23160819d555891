# -----------------------------------------------------------------------------
# slice_detail_route.tcl
# Slice detailed route on M2 to M6
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1
load_slice_stage $platform $nldm $corner $out_dir/5_1_grt.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set_routing_layers -signal M2-M6 -clock M4-M6

# -----------------------------------------------------------------------------
# Rail cut keep-out
# -----------------------------------------------------------------------------
# The deck asks 23 to 30 nm between the corners of two V1 cuts, by their M2
# end-caps (V1.S.2 to V1.S.4), and the router knows only the 18 nm of V1.S.1.
# It put pin vias 27 nm beside the rail via arrays under the M5 straps. Each
# array therefore gets a V1 blockage 12 nm wider all round, so that the
# router's cuts stay 30 nm from the rail cuts, and the blockages are taken
# out again once the route is done.
set v1         [$tech findLayer V1]
set cut_margin [expr {round(0.012 * [$tech getDbUnitsPerMicron])}]
set keepouts   {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set cuts [lmap shape [$sbox getViaBoxes] {
                if {[$shape getTechLayer] ne $v1} continue
                list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }]
            if {![llength $cuts]} continue
            set x0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
            set y0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
            set x1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
            set y1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
            lappend keepouts [odb::dbObstruction_create $block $v1 \
                [expr {$x0 - $cut_margin}] [expr {$y0 - $cut_margin}] \
                [expr {$x1 + $cut_margin}] [expr {$y1 + $cut_margin}]]
        }
    }
}
puts "rail cut keep-out: [llength $keepouts] V1 blockages"
if {![llength $keepouts]} { error "rail cut keep-out: no rail V1 cut found" }

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------
set drc_report $out_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1

foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }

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
