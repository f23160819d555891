# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of a placed level
# -----------------------------------------------------------------------------

# =============================================================================
# Targets of the specification
# =============================================================================
array set target {
    top_layer,top        M7
    top_layer,slice      M6
    power_layers,top     {M8 M9}
    channel_um           12.0
    chain_length         1000
    slvt_pct             32.0
    spine_wires          300
    util_start_pct       46.0
    util_below_pct       2.0
    util_above_pct       12.0
    top_util_max_pct     70.0
    band_share           0.3333
    sram_halo_um         2.0
    pin_clearance_um     0.2
}

set failures 0
set lines    {}

# Misses listed in signoff/pending under floorplan_LEVEL_ITEM stay open; a
# listed item that passes is a stale row and fails.
array set pending {}
if {[file readable signoff/pending]} {
    set handle [open signoff/pending]
    foreach row [split [read $handle] "\n"] {
        if {[regexp {^(floorplan_\S+)\s+(.*)$} $row -> key reason]} {
            set pending($key) $reason
        }
    }
    close $handle
}

proc result {item ok measured {expected ""}} {
    global failures pending
    set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "unknown"}]
    set key floorplan_${level}_$item
    set listed [info exists pending($key)]
    if {$ok && $listed} {
        set verdict FAIL
        set measured "$measured; passes but stands in signoff/pending as $key"
        incr failures
    } elseif {$ok} {
        set verdict PASS
    } elseif {$listed} {
        set verdict OPEN
        set measured "$measured; pending: $pending($key)"
    } else {
        set verdict FAIL
        incr failures
    }
    if {$expected ne ""} {
        puts [format "%-4s %-22s %s (target %s)" $verdict $item $measured $expected]
    } else {
        puts [format "%-4s %-22s %s" $verdict $item $measured]
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "check_floorplan: $failures item(s) failed"
        exit 1
    }
    puts "check_floorplan: every item passed or is listed as open"
    exit 0
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        result input 0 "$name is not set"
        finish
    }
    return $::env($name)
}

# =============================================================================
# Inputs
# =============================================================================
set level  [need CHECK_LEVEL]
set design [need CHECK_DESIGN]
if {$level ni {top slice abstract}} {
    result input 0 "CHECK_LEVEL is '$level', not top, slice or abstract"
    finish
}
if {![file readable $design]} {
    result input 0 "cannot read $design"
    finish
}

# =============================================================================
# Slice abstract
# =============================================================================
# Shapes of a master on one layer as {x0 y0 x1 y1}. Signal pins grow by the
# clearance, which leaves room to cut the obstruction back for pin access.
proc master_shapes {master layer_name clearance} {
    set shapes {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach mterm [$master getMTerms] {
        set grow [expr {[$mterm getSigType] in {POWER GROUND} ? 0 : $clearance}]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
                lappend shapes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                                     [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
            }
        }
    }
    return $shapes
}

# Area of the box 0 0 WIDTH HEIGHT that no shape covers, with the first open
# box found, by a sweep over the shapes' horizontal edges
proc open_area {shapes width height} {
    set clipped {}
    set edges [list 0 $height]
    foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set x0 [expr {max($x0, 0)}]
        set y0 [expr {max($y0, 0)}]
        set x1 [expr {min($x1, $width)}]
        set y1 [expr {min($y1, $height)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend edges $y0 $y1
    }
    set clipped [lsort -integer -index 1 $clipped]
    set edges [lsort -integer -unique $edges]
    set area 0
    set example {}
    set active {}
    set next 0
    foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
        while {$next < [llength $clipped] && [lindex $clipped $next 1] <= $bottom} {
            lappend active [lindex $clipped $next]
            incr next
        }
        set active [lmap shape $active {expr {[lindex $shape 3] > $bottom ? $shape : [continue]}}]
        set reach 0
        foreach shape [lsort -integer -index 0 $active] {
            lassign $shape x0 - x1
            if {$x0 > $reach} {
                set area [expr {$area + ($x0 - $reach) * ($top - $bottom)}]
                if {$example eq ""} { set example [list $reach $bottom $x0 $top] }
            }
            set reach [expr {max($reach, $x1)}]
        }
        if {$reach < $width} {
            set area [expr {$area + ($width - $reach) * ($top - $bottom)}]
            if {$example eq ""} { set example [list $reach $bottom $width $top] }
        }
    }
    list $area $example
}

# The slice owns M1 to M5 over its whole outline and M6 outside the two
# reserved bands, so its abstract must obstruct them there.
proc check_abstract {master} {
    global target
    set tech  [[ord::get_db] getTech]
    set dbu   [$tech getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set clearance [expr {round($target(pin_clearance_um) * $dbu)}]
    set to_um [list apply {{dbu box} {join [lmap value $box {format %.3f [expr {double($value) / $dbu}]}] " "}} $dbu]
    puts [format "abstract %s, %.3f x %.3f um" [$master getName] [expr {double($width) / $dbu}] \
        [expr {double($height) / $dbu}]]

    set open {}
    foreach layer {M1 M2 M3 M4 M5} {
        lassign [open_area [master_shapes $master $layer $clearance] $width $height] area example
        if {$area > 0} {
            lappend open [format "%s %.1f um2 (such as %s)" $layer [expr {double($area) / $dbu / $dbu}] \
                [{*}$to_um $example]]
        }
    }
    result slice_m1_m5 [expr {![llength $open]}] \
        [expr {[llength $open] ? "open: [join $open {, }]" : "M1 to M5 obstructed over the whole slice"}] \
        "no open area beyond $target(pin_clearance_um) um of a signal pin"

    # Band openings are spans of the height that no M6 shape reaches.
    set pitch [[$tech findLayer M6] getPitch]
    set shapes [master_shapes $master M6 $clearance]
    set openings {}
    set reach 0
    foreach shape [lsort -integer -index 1 $shapes] {
        lassign $shape - low - high
        if {$low - $reach >= $pitch} { lappend openings [list $reach $low] }
        set reach [expr {max($reach, $high)}]
    }
    if {$height - $reach >= $pitch} { lappend openings [list $reach $height] }
    set sizes [lmap span $openings {expr {[lindex $span 1] - [lindex $span 0]}}]
    set bands [join [lmap span $openings {format "%.3f to %.3f" {*}[lmap value $span {expr {double($value) / $dbu}}]}] ", "]
    if {[llength $openings] != 2} {
        result slice_m6 0 "[llength $openings] M6 openings ([expr {$bands eq "" ? "none" : $bands}] um)" \
            "two bands, M6 obstructed elsewhere"
        return
    }
    foreach span $openings {
        lappend shapes [list 0 [lindex $span 0] $width [lindex $span 1]]
    }
    lassign [open_area $shapes $width $height] area example
    set share [expr {double([lindex $sizes 0] + [lindex $sizes 1]) / $height}]
    set equal [expr {abs([lindex $sizes 0] - [lindex $sizes 1]) <= $pitch}]
    set ok [expr {$area == 0 && $equal && $share >= $target(band_share) - double($pitch) / $height}]
    set measured [format "bands at %s um, %.1f%% of the height" $bands [expr {100 * $share}]]
    if {$area > 0} {
        append measured [format ", %.1f um2 open outside them (such as %s)" [expr {double($area) / $dbu / $dbu}] \
            [{*}$to_um $example]]
    }
    result slice_m6 $ok $measured "two equal bands, a third of M6, obstructed elsewhere"
}

if {$level eq "abstract"} {
    if {[catch {
        foreach lef [need CHECK_LEFS] { read_lef $lef }
        read_lef $design
    } message]} {
        result input 0 "cannot read $design: $message"
        finish
    }
    set master [[ord::get_db] findMaster cbc_slice]
    if {$master eq "NULL" || $master eq ""} {
        result input 0 "$design holds no cbc_slice macro"
        finish
    }
    check_abstract $master
    finish
}

set settings_file ""
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
    set settings_file $::env(CHECK_SETTINGS)
    if {[catch {namespace eval ::flow [list source $settings_file]} message]} {
        result settings 0 "cannot read $settings_file: $message"
        finish
    }
} elseif {$level eq "top"} {
    result settings 0 "CHECK_SETTINGS is not set"
    finish
}

proc setting {name} {
    if {![info exists ::flow::$name]} {
        result settings 0 "$name is missing from the flow settings"
        return ""
    }
    return [set ::flow::$name]
}

if {[catch {
    if {[string match *.odb $design]} {
        read_db $design
    } else {
        foreach lef [need CHECK_LEFS] { read_lef $lef }
        read_def $design
    }
} message]} {
    result input 0 "cannot read $design: $message"
    finish
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    result input 0 "$design holds no design"
    finish
}
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }
puts [format "design %s, level %s, die %.3f x %.3f um" [$block getName] $level \
    [um [$die dx]] [um [$die dy]]]

# =============================================================================
# Instance classes
# =============================================================================
set macros    {}
set slices    {}
set srams     {}
set cells     {}
set physical  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {[$master isBlock]} {
        lappend macros $inst
        if {$name eq "cbc_slice"} { lappend slices $inst }
        if {[string match fakeram* $name]} { lappend srams $inst }
    } elseif {[string match {*WELLTAP*} $type] || [string match {*ENDCAP*} $type] || \
              [string match {*SPACER*} $type] || [string match TAPCELL* $name] || \
              [string match FILLER* $name] || [string match DECAP* $name]} {
        lappend physical $inst
    } else {
        lappend cells $inst
    }
}
puts [format "instances: %d cells, %d physical, %d macros (%d slices, %d SRAMs)" \
    [llength $cells] [llength $physical] [llength $macros] [llength $slices] [llength $srams]]
if {![llength $cells]} {
    result input 0 "no standard cells in $design"
    finish
}

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc halo_box {inst} {
    set halo [$inst getHalo]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$halo eq "NULL" || $halo eq ""} { return [list $x0 $y0 $x1 $y1 0 0 0 0] }
    list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
         [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}] \
         [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]
}

# =============================================================================
# Utilization
# =============================================================================
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# Halos of neighbouring macros overlap, so the blocked area is the union of
# the halo boxes within the core, taken over the grid of their edges.
set boxes {}
set xs {}
set ys {}
foreach inst $macros {
    lassign [halo_box $inst] x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
        lappend boxes [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
                set blocked [expr {$blocked + [um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
                break
            }
        }
    }
}
set free [expr {[um [$core dx]] * [um [$core dy]] - $blocked}]
set utilization [expr {100.0 * $cell_area / $free}]
set measured [format "%.1f%% (%.0f um2 of cells over %.0f um2 free of macros and halos)" \
    $utilization $cell_area $free]
# The start utilization is a figure of placement. A final database (stepping
# B, whose placement [frozen] holds to stepping A's) gives it without a verdict.
set stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed final}} {
    result input 0 "CHECK_STAGE is '$stage', not placed or final"
    finish
}
if {$level eq "slice" && $stage eq "final"} {
    puts [format "%-4s %-22s %s" NOTE utilization "$measured at the final stage, not judged (start and placed range are judged on the placed database)"]
} elseif {$level eq "slice"} {
    set low  [expr {$target(util_start_pct) - $target(util_below_pct)}]
    set high [expr {$target(util_start_pct) + $target(util_above_pct)}]
    result utilization [expr {$utilization >= $low && $utilization <= $high}] $measured \
        [format "%.0f%% start, %.0f to %.0f%% placed" $target(util_start_pct) $low $high]
} else {
    result utilization [expr {$utilization <= $target(top_util_max_pct)}] $measured \
        [format "at most %.0f%%" $target(top_util_max_pct)]
}

# =============================================================================
# Keep-outs
# =============================================================================
set halo_misses {}
foreach inst $macros {
    lassign [halo_box $inst] - - - - left bottom right top
    set least [um [tcl::mathfunc::min $left $bottom $right $top]]
    if {[lsearch -exact $srams $inst] >= 0} {
        set want $target(sram_halo_um)
    } elseif {$level eq "top"} {
        set want [setting slice_halo]
        if {$want eq ""} { set want 1e9 }
    } else {
        set want 0.0
    }
    if {$least + 1e-6 < $want || ($want > 0 && $least <= 0)} {
        lappend halo_misses "[$inst getName] [format %.2f $least] um"
    }
}
set placed {}
foreach cell $cells {
    if {[$cell getPlacementStatus] ni {NONE UNPLACED}} { lappend placed $cell }
}
result placed [expr {[llength $placed] == [llength $cells]}] \
    "[expr {[llength $cells] - [llength $placed]}] of [llength $cells] cells unplaced" "none"
set intruders 0
foreach inst $macros {
    lassign [halo_box $inst] x0 y0 x1 y1
    foreach cell $placed {
        lassign [box_of $cell] a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} { incr intruders }
    }
}
result halos [expr {![llength $halo_misses]}] \
    [expr {[llength $halo_misses] ? "short: [join $halo_misses {, }]" : "[llength $macros] macros with halos"}] \
    "SRAMs $target(sram_halo_um) um"
result keep_outs [expr {$intruders == 0}] "$intruders cells inside macro halos" "none"

# =============================================================================
# Macro grid and tracks
# =============================================================================
set off_grid {}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid <= 0} { set grid 1 }
foreach inst $macros {
    lassign [box_of $inst] x0 y0
    if {$x0 % $grid || $y0 % $grid} { lappend off_grid [$inst getName] }
}
result manufacturing_grid [expr {![llength $off_grid]}] \
    [expr {[llength $off_grid] ? "off grid: [join $off_grid {, }]" : "[llength $macros] macros on the grid"}]

# Slice pins must sit on the top's tracks of their own layer.
proc track_positions {layer_name direction} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid  [$::block findTrackGrid $layer]
    if {$grid eq "NULL" || $grid eq ""} { return {} }
    if {$direction eq "x"} { return [$grid getGridX] }
    return [$grid getGridY]
}
if {$level eq "top"} {
    set off_track 0
    set checked 0
    array set track_cache {}
    foreach inst $slices {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL"} continue
                    set name [$layer getName]
                    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
                    set key "$name,$vertical"
                    if {![info exists track_cache($key)]} {
                        set track_cache($key) [lsort -integer [track_positions $name [expr {$vertical ? "x" : "y"}]]]
                    }
                    set box [$iterm getBBox]
                    set centre [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                    incr checked
                    if {[lsearch -sorted -integer $track_cache($key) $centre] < 0} { incr off_track }
                }
            }
        }
    }
    result slice_pin_tracks [expr {$checked > 0 && $off_track == 0}] \
        "$off_track of $checked slice pin shapes off their layer's tracks" "none"
}

# =============================================================================
# Macro orientation
# =============================================================================
proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set gaps [list \
            west  [expr {[$pin xMin] - [$box xMin]}] \
            east  [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] \
            north [expr {[$box yMax] - [$pin yMax]}]]
        set best ""
        foreach {side gap} $gaps {
            if {$best eq "" || $gap < $least} { set best $side; set least $gap }
        }
        dict incr sides $best
    }
    if {[dict size $sides] != 1} { return mixed }
    return [lindex [dict keys $sides] 0]
}

# Every SRAM pin edge faces the pin edge of another SRAM across a logic channel.
set lonely {}
foreach inst $srams {
    set side [pin_side $inst]
    lassign [box_of $inst] x0 y0 x1 y1
    set partner ""
    foreach other $srams {
        if {$other eq $inst} continue
        set other_side [pin_side $other]
        lassign [box_of $other] a0 b0 a1 b1
        if {$b0 >= $y1 || $b1 <= $y0} continue
        if {$side eq "east" && $other_side eq "west" && $a0 >= $x1} { set partner $other }
        if {$side eq "west" && $other_side eq "east" && $a1 <= $x0} { set partner $other }
    }
    if {$partner eq ""} { lappend lonely "[$inst getName] ([$inst getOrient], pins $side)" }
}
result sram_orientation [expr {[llength $srams] > 0 && ![llength $lonely]}] \
    [expr {[llength $lonely] ? "not facing a partner: [join $lonely {, }]" : "[llength $srams] SRAMs face a partner across a channel"}]

set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
if {$level eq "top"} {
    # No copy is mirrored in x, so a pin lies at the same distance from its
    # slice's west edge in every quadrant.
    set expected {0 {NW R0} 1 {NE R0} 2 {SW MX} 3 {SE MX}}
    set wrong {}
    set seen {}
    foreach inst $slices {
        if {![regexp {slice\D*(\d)} [$inst getName] -> index] || ![dict exists $expected $index]} {
            lappend wrong "[$inst getName] has no slice number"
            continue
        }
        lappend seen $index
        lassign [dict get $expected $index] quadrant orient
        lassign [box_of $inst] x0 y0 x1 y1
        set where [expr {($y0 + $y1) / 2 > $die_mid_y ? "N" : "S"}][expr {($x0 + $x1) / 2 > $die_mid_x ? "E" : "W"}]
        set facing [pin_side $inst]
        set spine_side [expr {[string index $where 0] eq "N" ? "south" : "north"}]
        if {$where ne $quadrant || [$inst getOrient] ne $orient || $facing ne $spine_side} {
            lappend wrong "[$inst getName] $where [$inst getOrient] pins $facing"
        }
    }
    result slice_orientation [expr {[lsort $seen] eq {0 1 2 3} && ![llength $wrong]}] \
        [expr {[llength $wrong] ? [join $wrong {, }] : "4 slices in place, pins on the spine"}] \
        [join [lmap {index place} $expected {string cat u_slice$index " " [join $place " "]}] ", "]
}

# =============================================================================
# Channels
# =============================================================================
if {$level eq "top"} {
    set spine_low  {}
    set spine_high {}
    set west_edge  {}
    set east_edge  {}
    foreach inst $slices {
        lassign [box_of $inst] x0 y0 x1 y1
        if {($y0 + $y1) / 2 < $die_mid_y} { lappend spine_low $y1 } else { lappend spine_high $y0 }
        if {($x0 + $x1) / 2 < $die_mid_x} { lappend west_edge $x1 } else { lappend east_edge $x0 }
    }
    if {[llength $spine_low] != 2 || [llength $spine_high] != 2 || \
        [llength $west_edge] != 2 || [llength $east_edge] != 2} {
        result channels 0 "slices are not in a 2x2 arrangement"
        set spine_low 0; set spine_high 0
    } else {
        set spine_low  [tcl::mathfunc::max {*}$spine_low]
        set spine_high [tcl::mathfunc::min {*}$spine_high]
        set spine [um [expr {$spine_high - $spine_low}]]
        set channel [um [expr {[tcl::mathfunc::min {*}$east_edge] - [tcl::mathfunc::max {*}$west_edge]}]]
        result spine_width [expr {$spine > 0 && $spine <= $target(channel_um) + 1e-6}] \
            [format "%.3f um" $spine] "at most $target(channel_um) um"
        result channel_width [expr {$channel > 0 && $channel <= $target(channel_um) + 1e-6}] \
            [format "%.3f um" $channel] "at most $target(channel_um) um"
        set ratio [expr {double([$die dx]) / [$die dy]}]
        result die_aspect [expr {abs($ratio - 1.6) <= 0.01}] [format "%.3f" $ratio] "1.6"
    }
}

# =============================================================================
# Pin sides
# =============================================================================
proc port_side {bterm} {
    set box [$bterm getBBox]
    set die $::die
    set gaps [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    foreach {side gap} $gaps {
        if {$best eq "" || $gap < $least} { set best $side; set least $gap }
    }
    return $best
}

if {$level eq "top"} {
    set side_rules {
        lookup*     west
        stream_*    west
        core_clk    west
        core_rst_n  west
        noc_*       east
        ahb_*       north
        fab_clk     north
        fab_rst_n   north
        scan_*      south
        test_mode   south
    }
    set misplaced {}
    set unruled {}
    set unplaced {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr count
        if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
            lappend unplaced $name
            continue
        }
        set want ""
        foreach {pattern side} $side_rules {
            if {[string match $pattern $name]} { set want $side; break }
        }
        if {$want eq ""} { lappend unruled $name; continue }
        if {[port_side $bterm] ne $want} { lappend misplaced "$name [port_side $bterm]" }
    }
    set clock_ok 0
    set clock_port [$block findBTerm core_clk]
    if {$clock_port ne "NULL" && [info exists spine] } {
        set box [$clock_port getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set clock_ok [expr {$centre >= $spine_low && $centre <= $spine_high}]
    }
    set problems [concat [lrange $misplaced 0 4] [lmap n [lrange $unruled 0 4] {string cat $n " has no rule"}] \
        [lmap n [lrange $unplaced 0 4] {string cat $n " unplaced"}]]
    result pin_sides [expr {![llength $problems]}] \
        [expr {[llength $problems] ? "[expr {[llength $misplaced] + [llength $unruled] + [llength $unplaced]}] wrong, such as [join $problems {, }]" : "$count ports on their edges"}] \
        "lookup, stream, core clock and reset west; NoC east; AHB north; test south"
    result core_clk_at_spine $clock_ok "core_clk [expr {$clock_ok ? "within" : "outside"}] the spine"
} else {
    set sides {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        dict incr sides [port_side $bterm]
    }
    result pin_sides [expr {[dict size $sides] == 1}] "ports by edge: $sides" "one edge, facing the spine"
}

# =============================================================================
# Routing layers
# =============================================================================
set tech [[ord::get_db] getTech]
set top_name $target(top_layer,$level)
set top_level [[$tech findLayer $top_name] getRoutingLevel]
if {$level eq "top"} {
    set layers [setting signal_layers]
    set flow_top [lindex $layers end]
    result flow_layers [expr {$flow_top eq $top_name}] "signals on [join $layers -]" "up to $top_name"
    set power_layers [setting power_only_layers]
    result power_layers [expr {$power_layers eq $target(power_layers,top)}] "power only on $power_layers" \
        $target(power_layers,top)
}
set high_signals {}
set shape_walk [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        $shape_walk begin $wire
        while {[$shape_walk next $shape]} {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} { lappend high_signals [$net getName]; break }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                    lappend high_signals [$bterm getName]
                }
            }
        }
    }
}
result signal_layers [expr {![llength $high_signals]}] \
    [expr {[llength $high_signals] ? "[llength $high_signals] nets or pins above $top_name, such as [lindex $high_signals 0]" : "no signal wire or pin above $top_name"}]

# =============================================================================
# Reserved M6 bands
# =============================================================================
proc m6_bands {master} {
    set height [$master getHeight]
    set taken {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M6"} { lappend taken [list [$box yMin] [$box yMax]] }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "M6"} { lappend taken [list [$box yMin] [$box yMax]] }
            }
        }
    }
    set taken [lsort -integer -index 0 $taken]
    set bands {}
    set reach 0
    foreach span $taken {
        lassign $span low high
        if {$low > $reach} { lappend bands [list $reach $low] }
        set reach [expr {max($reach, $high)}]
    }
    if {$reach < $height} { lappend bands [list $reach $height] }
    return $bands
}

if {$level eq "top"} {
    if {![llength $slices]} {
        result m6_bands 0 "no slice to read"
    } else {
        set master [[lindex $slices 0] getMaster]
        set height [$master getHeight]
        set pitch [[$tech findLayer M6] getPitch]
        set bands [lsort -integer -decreasing -index 0 [lmap band [m6_bands $master] {
            list [expr {[lindex $band 1] - [lindex $band 0]}] {*}$band
        }]]
        set kept [lrange $bands 0 1]
        set sizes [lmap band $kept {lindex $band 0}]
        set total [tcl::mathop::+ 0 {*}$sizes]
        set share [expr {double($total) / $height}]
        set equal [expr {[llength $sizes] == 2 && abs([lindex $sizes 0] - [lindex $sizes 1]) <= $pitch}]
        set extra [expr {[llength $bands] > 2 ? [lindex $bands 2 0] : 0}]
        result m6_bands [expr {$equal && $share >= $target(band_share) - double($pitch) / $height && $extra < $pitch}] \
            [format "%d bands, %s um, %.1f%% of the slice height free of M6" [llength $bands] \
                [join [lmap size $sizes {format %.3f [um $size]}] " and "] [expr {100 * $share}]] \
            "two equal bands, a third of M6"
        set intrusions 0
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    if {[$shape isVia]} continue
                    if {[[$shape getTechLayer] getName] ne "M6"} continue
                    foreach inst $slices {
                        lassign [box_of $inst] x0 y0 x1 y1
                        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                            incr intrusions
                        }
                    }
                }
            }
        }
        result top_m6_over_slices [expr {$intrusions == 0}] "$intrusions top M6 supply shapes over slices" "none"
        check_abstract $master
    }
} else {
    # In the slice the bands are its M6 routing obstructions, which the
    # abstract leaves out.
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} { lappend bands [list [$box yMin] [$box yMax]] }
    }
    set pitch [[$tech findLayer M6] getPitch]
    set sizes [lmap band $bands {expr {[lindex $band 1] - [lindex $band 0]}}]
    set total [tcl::mathop::+ 0 {*}$sizes]
    set share [expr {double($total) / [$die dy]}]
    set equal [expr {[llength $sizes] == 2 && abs([lindex $sizes 0] - [lindex $sizes 1]) <= $pitch}]
    result m6_bands [expr {$equal && $share >= $target(band_share) - double($pitch) / [$die dy]}] \
        [format "%d bands, %s um, %.1f%% of the slice height" [llength $bands] \
            [join [lmap size $sizes {format %.3f [um $size]}] " and "] [expr {100 * $share}]] \
        "two equal bands, a third of M6"
    set intrusions 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
                foreach band $bands {
                    if {[$shape yMin] < [lindex $band 1] && [$shape yMax] > [lindex $band 0]} { incr intrusions }
                }
            }
        }
    }
    result m6_band_straps [expr {$intrusions == 0}] "$intrusions slice M6 supply shapes in the bands" "none"
}

# =============================================================================
# Vt share
# =============================================================================
set slvt 0
foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / [llength $cells]}]
result slvt_share [expr {$share <= $target(slvt_pct)}] \
    [format "%.1f%% (%d of %d cells)" $share $slvt [llength $cells]] "at most $target(slvt_pct)%"

# =============================================================================
# Scan chains
# =============================================================================
proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_flop {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match DFF* $name] || [string match SDF* $name] || [string match ASYNC_DFF* $name]}
}
proc has_async {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match DFFASR* $name] || [string match ASYNC_* $name]}
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc is_repeater {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}
}
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set next ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { set next [$iterm getNet] }
            }
        } else {
            return ""
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# The next stage of a chain from a net: a scan input, a slice pin or a scan port.
proc chain_next {net seen} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list macro $inst $pin]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops {}
foreach inst $cells {
    if {![is_flop $inst]} continue
    if {[is_scan_flop $inst]} { incr scan_flops } elseif {![has_async $inst]} { lappend plain_flops [$inst getName] }
}

set chains 0
set macro_chains 0
set broken {}
set long {}
set mixed {}
set on_chain 0
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set lengths {}
foreach port $scan_inputs {
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} { lappend broken "$port unconnected"; continue }
    set length 0
    set clocks {}
    set ending ""
    while {1} {
        set next [chain_next $net {}]
        if {[llength $next] != 1} {
            set ending "fans out to [llength $next] chain stages after $length flops"
            break
        }
        lassign [lindex $next 0] kind object pin
        if {$kind eq "port"} { set ending port; break }
        if {$kind eq "macro"} { set ending macro; break }
        incr length
        dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
        set out [$object findITerm QN]
        if {$out eq "NULL"} { set out [$object findITerm Q] }
        set net [$out getNet]
        if {$net eq "NULL" || $length > 100000} { set ending "stops at [$object getName]"; break }
    }
    if {$ending eq "macro"} {
        incr macro_chains
        if {$length} { lappend broken "$port passes $length top flops before a slice" }
        continue
    }
    if {$ending ne "port"} { lappend broken "$port $ending"; continue }
    incr chains
    incr on_chain $length
    lappend lengths $length
    if {$length > $target(chain_length)} { lappend long "$port $length" }
    if {[dict size $clocks] != 1 || "" in [dict keys $clocks]} { lappend mixed "$port [dict keys $clocks]" }
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
result scan_chains [expr {$chains > 0 && ![llength $broken]}] \
    [format "%d chains of own flops, %d into slices, %d of %d scan ports%s" $chains $macro_chains \
        [expr {$chains + $macro_chains}] [llength $scan_inputs] \
        [expr {[llength $broken] ? ", broken: [join [lrange $broken 0 3] {, }]" : ""}]] \
    "every scan port on a chain"
result scan_coverage [expr {$scan_flops > 0 && $on_chain == $scan_flops && ![llength $plain_flops]}] \
    [format "%d of %d scan flops on chains, %d flops without scan%s" $on_chain $scan_flops [llength $plain_flops] \
        [expr {[llength $plain_flops] ? " such as [lindex $plain_flops 0]" : ""}]] \
    "full scan except asynchronous reset flops"
result chain_length [expr {$chains > 0 && ![llength $long]}] "longest $longest flops" "at most $target(chain_length)"
result chain_clocks [expr {$chains > 0 && ![llength $mixed]}] \
    [expr {[llength $mixed] ? "mixed: [join $mixed {, }]" : "one clock domain a chain"}]

# =============================================================================
# Spine wires per cut
# =============================================================================
# A net counts at a cut when its pins lie on both sides of the cut and its pin
# box reaches the spine rows. Nets whose pins all lie north or south of the
# spine cross the slices on the M6 bands instead.
if {$level eq "top" && [info exists spine]} {
    # A net is named by the registers, macros and ports at its ends, found
    # through repeaters, with the bit index and the cell suffix taken off.
    proc end_names {net direction depth} {
        set names {}
        foreach bterm [$net getBTerms] { lappend names "port [regsub {\[\d+\]$} [$bterm getName] {}]" }
        foreach iterm [$net getITerms] {
            if {$direction eq "driver" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[is_repeater $inst] && $depth < 12} {
                foreach pin [$inst getITerms] {
                    set far [expr {$direction eq "driver" ? [$pin isInputSignal] : [$pin isOutputSignal]}]
                    if {$far && [$pin getNet] ne "NULL"} {
                        lappend names {*}[end_names [$pin getNet] $direction [expr {$depth + 1}]]
                    }
                }
            } elseif {[$master isBlock] || [is_flop $inst]} {
                set name [regsub {\$_.*$} [$inst getName] {}]
                if {[$master isBlock]} { set name "[$inst getName]/[regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]" }
                lappend names [regsub -all {\\?\[\d+\\?\]$} $name {}]
            }
        }
        return $names
    }
    proc bus_of {net} {
        set from [lsort -unique [end_names $net driver 0]]
        set to   [lsort -unique [end_names $net load 0]]
        set from [expr {[llength $from] ? [lindex $from 0] : "logic"}]
        set to   [expr {[llength $to] == 1 ? [lindex $to 0] : [llength $to] ? "[llength $to] ends" : "logic"}]
        return "$from -> $to"
    }

    set spans {}
    set spine_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        if {[tcl::mathfunc::max {*}$ys] < $spine_low || [tcl::mathfunc::min {*}$ys] > $spine_high} continue
        lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        lappend spine_nets $net
    }
    set west [tcl::mathfunc::min {*}[lmap inst $slices {lindex [box_of $inst] 0}]]
    set east [tcl::mathfunc::max {*}[lmap inst $slices {lindex [box_of $inst] 2}]]
    set step [expr {round(($east - $west) / 12.0)}]
    set worst 0
    set worst_at 0
    set table {}
    for {set cut $west} {$cut <= $east} {incr cut [expr {$dbu / 2}]} {
        set count 0
        foreach span $spans {
            if {[lindex $span 0] < $cut && [lindex $span 1] > $cut} { incr count }
        }
        if {$count > $worst} { set worst $count; set worst_at $cut }
        if {($cut - $west) % $step < $dbu / 2} { lappend table [format "%.1f:%d" [um $cut] $count] }
    }
    puts "spine cuts (x um:wires): [join $table { }]"

    # The nets at the worst cut, by the register, macro or port that they
    # start from or end at
    if {$worst > $target(spine_wires)} {
        set buses {}
        foreach net $spine_nets span $spans {
            if {[lindex $span 0] >= $worst_at || [lindex $span 1] <= $worst_at} continue
            dict incr buses [bus_of $net]
        }
        set listed [lsort -integer -decreasing -stride 2 -index 1 $buses]
        puts "spine nets at x = [format %.1f [um $worst_at]] um by bus:"
        foreach {bus count} $listed { puts [format "  %5d  %s" $count $bus] }
    }
    result spine_wires [expr {$worst <= $target(spine_wires)}] \
        [format "%d signal wires at x = %.1f um" $worst [um $worst_at]] "at most $target(spine_wires) at any cut"
}

finish
