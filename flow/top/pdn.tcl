# -----------------------------------------------------------------------------
# pdn.tcl
# Top power grid from rails to M9
# -----------------------------------------------------------------------------

set ::env(TOP_IN_DB) $::env(TOP_OUT)/2_pins.odb
source [file join [file dirname [info script]] load.tcl]

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# M5 and M6 serve the rows only. Over a slice they are the slice's own, and
# the top joins it from M7. M8 and M9 carry nothing but power.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 5.4
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset 5.4

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen stacks M6 to M7 cuts 34 nm apart where the rules want 45, and its M8
# to M9 arrays fail the layout checks, so both pairs take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Staging SRAMs
# =============================================================================
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# =============================================================================
# Slices
# =============================================================================
# The slice power pins are its M6 straps. Top M7 straps land on them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells $slice_master \
    -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078

# The M6 bands over the slices carry no obstruction, so pdngen would run core
# M6 straps through them. Block M6 over each slice while the grid is built and
# free it afterwards for the payload buses.
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set band_blocks {}
foreach inst [find_macros $slice_master] {
    set box [$inst getBBox]
    lappend band_blocks [odb::dbObstruction_create $block $m6 \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The spine's rows hold only the repeaters of the long spine nets, which draw
# little, so beside the slices its M5 straps stand at $spine_m5_pitch in place
# of $m5_pitch, and leave the spine's M2 to M4 tracks to the slice
# interfaces: each M5 strap stacks vias through them on every rail (run
# top_route_004). Between those windows the M5 straps are kept off the spine
# while the grid is built. The channel's straps cross the spine at their own
# pitch.
set slice_boxes [lmap inst [find_macros $slice_master] {$inst getBBox}]
set die_box  [$block getDieArea]
set die_mid  [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
set spine_y0 [tcl::mathfunc::max {*}[lmap box $slice_boxes {expr {[$box yMax] < $die_mid ? [$box yMax] : 0}}]]
set spine_y1 [tcl::mathfunc::min {*}[lmap box $slice_boxes {expr {[$box yMin] > $die_mid ? [$box yMin] : [$die_box yMax]}}]]
set dbu      [$block getDbUnitsPerMicron]
set m5_layer [[[ord::get_db] getTech] findLayer M5]
set every    [expr {round($spine_m5_pitch / $m5_pitch)}]
if {abs($every * $m5_pitch - $spine_m5_pitch) > 1e-6} {
    error "pdn: spine M5 pitch $spine_m5_pitch is no multiple of $m5_pitch"
}
# A window holds one VDD and VSS strap pair, with a margin on each side.
set pair   [expr {round((2 * $m5_width + $m5_spacing) * $dbu)}]
set margin [expr {round(0.2 * $dbu)}]
foreach box $slice_boxes {
    if {[$box yMax] > $die_mid} continue
    set from [$box xMin]
    set index 0
    while {1} {
        set strap [expr {[$die_box xMin] + round(($m5_offset + $index * $m5_pitch) * $dbu)}]
        if {$strap > [$box xMax]} break
        if {$strap - $margin >= [$box xMin] && $index % $every == 0} {
            if {$strap - $margin > $from} {
                lappend band_blocks [odb::dbObstruction_create $block $m5_layer \
                    $from $spine_y0 [expr {$strap - $margin}] $spine_y1]
            }
            set from [expr {$strap + $pair + $margin}]
        }
        incr index
    }
    if {$from < [$box xMax]} {
        lappend band_blocks [odb::dbObstruction_create $block $m5_layer $from $spine_y0 [$box xMax] $spine_y1]
    }
}

pdngen

foreach obstruction $band_blocks {
    odb::dbObstruction_destroy $obstruction
}

save_stage 3_pdn
