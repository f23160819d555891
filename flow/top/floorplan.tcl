# -----------------------------------------------------------------------------
# floorplan.tcl
# Top die, slices, staging SRAMs, rows and taps
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

# =============================================================================
# Outline from the slice abstract
# =============================================================================
set slices [find_macros $slice_master]
if {[llength $slices] != 4} {
    error "floorplan: expected 4 instances of $slice_master, found [llength $slices]"
}
set slice_master_obj [[lindex $slices 0] getMaster]
set slice_width  [expr {double([$slice_master_obj getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master_obj getHeight]) / $dbu}]

# Even row counts keep the rails on the row grid in every orientation.
set slice_rows [expr {round($slice_height / $row_height)}]
if {abs($slice_rows * $row_height - $slice_height) > 1e-3 || $slice_rows % 2} {
    error "floorplan: slice height $slice_height um is not an even number of rows"
}

set die_height [expr {2 * $slice_height + $spine_width}]
set die_width  [snap_down [expr {$die_aspect * $die_height}] $macro_grid]
if {abs($die_width / $die_height - $die_aspect) > 0.01} {
    set die_width [snap_down [expr {$die_aspect * $die_height}] [expr {$macro_grid / 8}]]
}

set west_x [snap_up [expr {($die_width - 2 * $slice_width - $channel_width) / 2}] $macro_grid]
set east_x [snap_up [expr {$west_x + $slice_width + $channel_width}] $macro_grid]
set south_y 0.0
set north_y [expr {$slice_height + $spine_width}]

if {$east_x - $west_x - $slice_width > $channel_limit} {
    error "floorplan: channel of [expr {$east_x - $west_x - $slice_width}] um is over $channel_limit um"
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um" \
    $die_width $die_height $slice_width $slice_height]
puts [format "floorplan: west end %.3f um, east end %.3f um, spine %.3f um, channel %.3f um" \
    $west_x [expr {$die_width - $east_x - $slice_width}] $spine_width \
    [expr {$east_x - $west_x - $slice_width}]]

# =============================================================================
# Slices
# =============================================================================
set slice_place [dict create \
    0 [list $west_x $north_y] \
    1 [list $east_x $north_y] \
    2 [list $west_x $south_y] \
    3 [list $east_x $south_y]]

foreach inst $slices {
    set name [$inst getName]
    if {![regexp {slice\D*(\d)} $name -> index] || ![dict exists $slice_place $index]} {
        error "floorplan: cannot tell the quadrant of $name"
    }
    place_macro -macro_name $name -location [dict get $slice_place $index] \
        -orientation [dict get $slice_orient $index] -exact
    $inst setPlacementStatus FIRM
    set margin [expr {round($slice_halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# =============================================================================
# Staging SRAMs
# =============================================================================
# Each end holds two columns of two SRAMs. The west column is mirrored and the
# east one is not, so both pin edges face the logic channel between them.
set srams [find_macros $sram_master]
set ingress {}
set egress  {}
foreach inst $srams {
    if {[string match $ingress_pattern [$inst getName]]} {
        lappend ingress $inst
    } elseif {[string match $egress_pattern [$inst getName]]} {
        lappend egress $inst
    }
}
if {[llength $ingress] != 4 || [llength $egress] != 4 || [llength $srams] != 8} {
    error "floorplan: expected 4 ingress and 4 egress $sram_master, found [llength $ingress] and [llength $egress] of [llength $srams]"
}

set sram_master_obj [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_master_obj getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]
set sram_low    [snap_up $sram_edge_gap 0.048]
set sram_high   [snap_down [expr {$die_height - $sram_edge_gap - $sram_height}] 0.048]

set west_columns [list \
    [snap_up $sram_edge_gap $macro_grid] \
    [snap_down [expr {$west_x - $slice_halo - $sram_halo - $sram_width}] $macro_grid]]
set east_left [snap_up [expr {$east_x + $slice_width + $slice_halo + $sram_halo}] $macro_grid]
set east_columns [list \
    $east_left \
    [snap_down [expr {$die_width - $sram_edge_gap - $sram_width}] $macro_grid]]

foreach group [list $ingress $egress] columns [list $west_columns $east_columns] {
    set ordered [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $group]
    foreach inst $ordered slot {0 1 2 3} {
        set column [expr {$slot / 2}]
        set x [lindex $columns $column]
        set y [expr {$slot % 2 ? $sram_low : $sram_high}]
        set orient [expr {$column == 0 ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        set margin [expr {round($sram_halo * $dbu)}]
        odb::dbBox_create $inst $margin $margin $margin $margin
    }
    set gap [expr {[lindex $columns 1] - [lindex $columns 0] - $sram_width}]
    puts [format "floorplan: SRAM columns at %.3f and %.3f um, logic channel %.3f um" \
        [lindex $columns 0] [lindex $columns 1] $gap]
}

# =============================================================================
# Rows and taps
# =============================================================================
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage 1_floorplan
