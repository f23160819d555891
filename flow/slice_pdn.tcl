# -----------------------------------------------------------------------------
# slice_pdn.tcl
# Slice power grid on M1, M5 and M6
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
load_slice_stage $platform $nldm $corner $out_dir/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Free M6 spans
# -----------------------------------------------------------------------------
# The reserved bands are the M6 obstructions of the floorplan. M6 straps are
# laid only in the spans between them, so no slice via lands in a band.
set core   [$block getCoreArea]
set height [expr {double([$core yMax]) / $dbu}]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
set bands [lsort -real -index 0 $bands]
set spans {}
set low 0.0
foreach band $bands {
    lappend spans [list $low [lindex $band 0]]
    set low [lindex $band 1]
}
lappend spans [list $low $height]

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# Straps are sized for six SRAMs at 2.28 mW each plus the logic. The 1% drop
# allowed inside the slice is judged by sign-off.
set m5_width  0.216
set m5_pitch  5.400
set m5_offset 1.350
set m6_width  0.288
set m6_pitch  5.400
set m6_space  [expr {$m6_pitch / 2 - $m6_width}]
set edge_room 0.500

define_pdn_grid -name core -starts_with POWER -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -extend_to_boundary

# Rows in the two channels end at the SRAM halos. Where the last strap of a
# net stands more than half a pitch short of such an end, the rails dead-end
# up to 4.5 um from their feed, and a clock buffer cluster there drew VSS
# down by 1.09% (run slice_signoff_008). A strap of that net is added inside
# the end, no nearer the other net's strap than half their distance.
proc strap_centres {net low high} {
    set first [expr {$::m5_offset + ($net eq "VDD" ? 0 : $::m5_pitch / 2)}]
    set centres {}
    for {set x $first} {$x < $high} {set x [expr {$x + $::m5_pitch}]} {
        if {$x > $low} { lappend centres $x }
    }
    return $centres
}
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set low  [expr {double([$box xMin]) / $dbu}]
    set high [expr {double([$box xMax]) / $dbu}]
    if {$low > 0} { lappend row_ends [list $low $high 1] }
    if {$high < double([$core xMax]) / $dbu} { lappend row_ends [list $high $low -1] }
}
set end_straps {}
foreach row_end [lsort -unique $row_ends] {
    lassign $row_end end far inward
    set near {}
    foreach net {VDD VSS} {
        set centres [strap_centres $net [expr {min($end, $far)}] [expr {max($end, $far)}]]
        dict set near $net [tcl::mathfunc::min {*}[lmap x $centres { expr {abs($x - $end)} }]]
    }
    foreach net {VDD VSS} other {VSS VDD} {
        if {[dict get $near $net] <= $m5_pitch / 2} continue
        set inset [expr {min(1.0, [dict get $near $other] / 2)}]
        lappend end_straps [list $net [expr {round(($end + $inward * $inset) / 0.012) * 0.012}]]
    }
}
foreach strap [lsort -unique $end_straps] {
    lassign $strap net centre
    add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $centre \
        -number_of_straps 1 -nets $net -extend_to_boundary
}

foreach span $spans {
    lassign $span low high
    set room  [expr {$high - $low - 2 * $edge_room - 2 * $m6_width - $m6_space}]
    if {$room < 0} continue
    set count [expr {int(floor($room / $m6_pitch)) + 1}]
    add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
        -spacing $m6_space -offset [expr {$low + $edge_room}] -number_of_straps $count \
        -extend_to_boundary
}
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------
# The macros' M4 supply bars meet the core's M5 straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram_256x128} -halo 2.0 -starts_with POWER
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Rails and M5 straps meet the boundary, because core and die are one, and
# pdngen makes pins of them too. The pins are rebuilt from the M6 boxes.
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    foreach bpin [$bterm getBPins] {
        set kept {}
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach box $kept { odb::dbBox_create $pin {*}$box }
        $pin setPlacementStatus FIRM
    }
}

save_slice_stage $out_dir 2_2_pdn
