# -----------------------------------------------------------------------------
# slice_floorplan.tcl
# Slice outline, SRAM columns, M6 bands and taps
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]

read_slice_lefs $platform
read_slice_libs $nldm $corner
read_verilog $::env(SLICE_NETLIST)
link_design cbc_slice
bar_slice_cells
read_sdc $::env(SLICE_SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# -----------------------------------------------------------------------------
# Measured areas
# -----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# -----------------------------------------------------------------------------
# SRAM instances
# -----------------------------------------------------------------------------
# Link banks and ways are found by master and ordered by the last index in
# their instance path, after the SRAM size is taken out, so g_way[2].u_way
# and u_way2 both count as way 2.
proc macro_index {inst} {
    regsub -all {\d+x\d+} [$inst getName] {} name
    set numbers [regexp -all -inline {\d+} $name]
    if {![llength $numbers]} {
        error "no index in SRAM instance [$inst getName]"
    }
    return [lindex $numbers end]
}
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [macro_index $inst] $inst] }
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
set links [macros_of $block fakeram_256x128]
set ways  [macros_of $block fakeram_256x64]
if {[llength $links] != 2 || [llength $ways] != 4} {
    error "expected 2 link banks and 4 ways, found [llength $links] and [llength $ways]"
}

set macro_width [um [[[lindex $links 0] getMaster] getWidth]]
set link_height [um [[[lindex $links 0] getMaster] getHeight]]
set way_height  [um [[[lindex $ways 0] getMaster] getHeight]]
set column_height [expr {max($link_height, 2 * $way_height)}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Start utilization is cell area over the core less the SRAMs and their
# halos. Columns stand flush with the north edge, link bank 0 flush west,
# ways 1 and 3 flush east, and link bank 1 back to back with ways 0 and 2,
# so the halo area does not depend on the outline.
set utilization  0.46
set halo         2.0
set aspect       1.0
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height   [um [$site getHeight]]
set site_width   [um [$site getWidth]]
set width_step   [expr {8 * $site_width}]
set min_band     14.0

set blocked_width [expr {4 * $macro_width + 4 * $halo}]
set blocked_area  [expr {$blocked_width * ($column_height + $halo)}]
set halo_area     [expr {$blocked_area - $macro_area}]
set core_target   [expr {$cell_area / $utilization + $blocked_area}]

set derived_height [expr {sqrt($core_target / $aspect)}]
set derived_height [expr {max($derived_height, $column_height + $halo + $min_band)}]
set derived_height [snap_up $derived_height [expr {2 * $row_height}]]
# The width is a whole number of sites and half a width step over a step
# multiple, so that the M5 pins stay on the top's M5 tracks in the mirrored
# orientations (MY, R180) too.
set derived_width  [expr {[snap_up [expr {$core_target / $derived_height - $width_step / 2}] $width_step] + $width_step / 2}]

# The outline was frozen at RTL freeze from this derivation at 22,057 cells.
# Later netlists keep it, and the derived outline is only reported.
set core_width  119.016
set core_height 119.340
set rows        [expr {round($core_height / $row_height)}]
if {abs($rows * $row_height - $core_height) > 1e-6 || $rows % 2} {
    error "floorplan: the frozen height of $core_height um is not an even number of rows"
}

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------
# Link bank 0 (MY) and link bank 1 face the allocator channel, ways 0 and 2
# (MY) and ways 1 and 3 face the tag channel. The tag channel takes three
# fifths of the channel width because four way words meet there.
set channels      [expr {$core_width - 4 * $macro_width}]
set tag_channel   [snap_down [expr {0.6 * $channels}] $site_width]
set alloc_channel [expr {$channels - $tag_channel}]

# The M4 pins are held on the M4 track grid, so the column base sits on it.
set column_y [snap_down [expr {$core_height - $column_height}] 0.048]
set x_link1  [expr {$macro_width + $alloc_channel}]
set x_ways02 [expr {$x_link1 + $macro_width}]
set x_ways13 [expr {$core_width - $macro_width}]

# The lowest pins of an upper way lie 48 nm above its edge, closer to the
# lower way's obstruction than the 72 nm that wide M4 needs, and the router
# cannot reach them. The lower ways stand two M4 tracks lower to open the gap.
set way_gap 0.096
set y_ways23 [expr {$column_y - $way_gap}]

place_macro -macro_name [[lindex $links 0] getName] -location [list 0 $column_y] -orientation MY -exact
place_macro -macro_name [[lindex $links 1] getName] -location [list $x_link1 $column_y] -orientation R0 -exact
place_macro -macro_name [[lindex $ways 0] getName] -location [list $x_ways02 [expr {$column_y + $way_height}]] -orientation MY -exact
place_macro -macro_name [[lindex $ways 2] getName] -location [list $x_ways02 $y_ways23] -orientation MY -exact
place_macro -macro_name [[lindex $ways 1] getName] -location [list $x_ways13 [expr {$column_y + $way_height}]] -orientation R0 -exact
place_macro -macro_name [[lindex $ways 3] getName] -location [list $x_ways13 $y_ways23] -orientation R0 -exact
foreach inst [concat $links $ways] {
    $inst setPlacementStatus FIRM
    set margin [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $margin $margin $margin $margin
}

# -----------------------------------------------------------------------------
# Reserved M6 bands
# -----------------------------------------------------------------------------
# A third of the M6 tracks go to the top's payload buses, as two bands of
# equal height over the columns. Routing obstructions keep slice wires out;
# the abstract is written without them.
set m6_pitch  0.064
set m6_offset 0.016
set m6_tracks [expr {int(floor(($core_height - $m6_offset) / $m6_pitch)) + 1}]
set band_tracks [expr {int(round($m6_tracks / 6.0))}]
set band_height [expr {$band_tracks * $m6_pitch}]
set band_gap    [expr {($core_height - $column_y - 2 * $band_height) / 3.0}]
set band1_low   [expr {$m6_offset - $m6_pitch / 2 + [snap_down [expr {$column_y + $band_gap}] $m6_pitch]}]
set band2_low   [expr {$m6_offset - $m6_pitch / 2 + [snap_down [expr {$column_y + 2 * $band_gap + $band_height}] $m6_pitch]}]
set bands [list [list $band1_low [expr {$band1_low + $band_height}]] \
                [list $band2_low [expr {$band2_low + $band_height}]]]

set m6 [$tech findLayer M6]
foreach band $bands {
    lassign $band low high
    odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] \
        [expr {round($core_width * $dbu)}] [expr {round($high * $dbu)}]
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
tapcell -distance 24 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
file mkdir $out_dir/reports
set report [open $out_dir/reports/floorplan.rpt w]
puts $report [format "%-24s %12.1f um2" cell_area $cell_area]
puts $report [format "%-24s %12.1f um2" macro_area $macro_area]
puts $report [format "%-24s %12.1f um2" halo_area $halo_area]
puts $report [format "%-24s %12.3f x %.3f um" core $core_width $core_height]
puts $report [format "%-24s %12.3f x %.3f um" derived_core $derived_width $derived_height]
puts $report [format "%-24s %12d" rows $rows]
puts $report [format "%-24s %12.1f um2" row_area $row_area]
puts $report [format "%-24s %12.1f %%" start_utilization [expr {100 * $cell_area / ($core_width * $core_height - $blocked_area)}]]
puts $report [format "%-24s %12.1f %%" row_utilization [expr {100 * $cell_area / $row_area}]]
puts $report [format "%-24s %12.3f um" alloc_channel $alloc_channel]
puts $report [format "%-24s %12.3f um" tag_channel $tag_channel]
puts $report [format "%-24s %12.3f um" column_base $column_y]
foreach band $bands index {1 2} {
    puts $report [format "%-24s %12.3f to %.3f um, %d tracks" m6_band$index {*}$band $band_tracks]
}
puts $report [format "%-24s %12d of %d" m6_reserved_tracks [expr {2 * $band_tracks}] $m6_tracks]
close $report

save_slice_stage $out_dir 2_1_floorplan
