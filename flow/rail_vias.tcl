# -----------------------------------------------------------------------------
# rail_vias.tcl
# Cells moved clear of the rails' V1 cuts
# -----------------------------------------------------------------------------
# The rail via stacks under the M5 straps put V1 cuts on the row boundary.
# Scan flops carry V1 cuts of their own 27 nm from that boundary, and the
# deck wants 30 nm between the corners of two V1 cuts without an M2 end-cap
# (V1.S.3). Neither the placer nor the router knows that rule, so a cell
# whose cut comes too close is shifted along its row by whole sites to a free
# place that keeps the distance. Sourced after the last detailed placement.

set rail_via_block  [ord::get_db_block]
set rail_via_space  30
set rail_via_reach  16

# =============================================================================
# Rail cuts
# =============================================================================
# Cuts by the row boundary that they sit on
array unset rail_cuts
foreach net_name {VDD VSS} {
    foreach swire [[$rail_via_block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            foreach shape [$sbox getViaBoxes] {
                if {[[$shape getTechLayer] getName] ne "V1"} continue
                set boundary [expr {([$shape yMin] + [$shape yMax]) / 2}]
                lappend rail_cuts($boundary) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
}

# =============================================================================
# Cell cuts
# =============================================================================
# V1 boxes of each master, from its pins and obstructions, in master
# coordinates
proc master_cuts {master} {
    global master_cut_cache
    set name [$master getName]
    if {[info exists master_cut_cache($name)]} { return $master_cut_cache($name) }
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "V1"} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "V1"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set master_cut_cache($name) $boxes
    return $boxes
}

# Cuts of a master placed at x, y in an orientation, in block coordinates
proc placed_cuts {master x y orient} {
    set width  [$master getWidth]
    set height [$master getHeight]
    set placed {}
    foreach box [master_cuts $master] {
        lassign $box x0 y0 x1 y1
        switch $orient {
            R0    { set box [list $x0 $y0 $x1 $y1] }
            MX    { set box [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
            MY    { set box [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
            R180  { set box [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
            default { error "rail vias: orientation $orient of [$master getName] not handled" }
        }
        lassign $box x0 y0 x1 y1
        lappend placed [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
    }
    return $placed
}

# Whether any cut of a cell comes closer than the spacing to a rail cut
# on the cell's lower or upper boundary
proc too_close {cuts y_low y_high} {
    global rail_cuts rail_via_space
    set limit [expr {$rail_via_space * $rail_via_space}]
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        foreach boundary [list $y_low $y_high] {
            if {![info exists rail_cuts($boundary)]} continue
            foreach rail $rail_cuts($boundary) {
                lassign $rail r0 s0 r1 s1
                set dx [expr {max(0, max($r0 - $x1, $x0 - $r1))}]
                set dy [expr {max(0, max($s0 - $y1, $y0 - $s1))}]
                if {$dx * $dx + $dy * $dy < $limit} { return 1 }
            }
        }
    }
    return 0
}

# =============================================================================
# Rows and occupancy
# =============================================================================
set site_width [[[lindex [$rail_via_block getRows] 0] getSite] getWidth]
array unset row_cells
foreach inst [$rail_via_block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
array unset row_span
array unset row_orient
foreach row [$rail_via_block getRows] {
    set box [$row getBBox]
    set row_span([$box yMin]) [list [$box xMin] [$box xMax]]
    set row_orient([$box yMin]) [$row getOrient]
}

proc place_is_free {y x0 x1 self} {
    global row_cells row_span
    if {![info exists row_span($y)]} { return 0 }
    lassign $row_span($y) low high
    if {$x0 < $low || $x1 > $high} { return 0 }
    foreach entry $row_cells($y) {
        lassign $entry a0 a1 inst
        if {$inst eq $self} continue
        if {$a0 < $x1 && $x0 < $a1} { return 0 }
    }
    return 1
}

proc cell_clear {inst master x y orient} {
    if {![llength [master_cuts $master]]} { return 1 }
    return [expr {![too_close [placed_cuts $master $x $y $orient] $y [expr {$y + [$master getHeight]}]]}]
}

# The cell and one or two neighbours in its row are placed again in another
# order over the same span, with the same gaps between them.
proc swap_with_neighbour {inst master x y orient} {
    global row_cells
    set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    set row    [lsort -integer -index 0 $row_cells($y)]
    set index  [lsearch -exact -index 2 $row $inst]
    foreach window {{0 1} {-1 0} {0 2} {-2 0} {-1 1}} {
        lassign $window first last
        set first [expr {$index + $first}]
        set last  [expr {$index + $last}]
        if {$first < 0 || $last >= [llength $row]} continue
        set cells [lrange $row $first $last]
        set fixed 0
        foreach entry $cells {
            if {[[lindex $entry 2] isFixed]} { set fixed 1 }
        }
        if {$fixed} continue
        set start [lindex $cells 0 0]
        set gaps {}
        for {set i 0} {$i < [llength $cells] - 1} {incr i} {
            lappend gaps [expr {[lindex $cells [expr {$i + 1}] 0] - [lindex $cells $i 1]}]
        }
        lappend gaps 0
        set others [lmap entry $cells { expr {[lindex $entry 2] eq $inst ? [continue] : [lindex $entry 2]} }]
        set count [llength $cells]
        for {set slot 0} {$slot < $count} {incr slot} {
            if {[lindex $cells $slot 2] eq $inst} continue
            set order [linsert $others $slot $inst]
            foreach new_orient [list $orient $mirror] {
                set position $start
                set plan {}
                set clear 1
                foreach cell $order gap $gaps {
                    set cell_master [$cell getMaster]
                    set cell_orient [expr {$cell eq $inst ? $new_orient : [$cell getOrient]}]
                    if {![cell_clear $cell $cell_master $position $y $cell_orient]} { set clear 0; break }
                    lappend plan [list $cell $position $cell_orient]
                    set position [expr {$position + [$cell_master getWidth] + $gap}]
                }
                if {!$clear} continue
                foreach step $plan {
                    lassign $step cell position cell_orient
                    $cell setOrient $cell_orient
                    $cell setLocation $position $y
                }
                set entries {}
                foreach entry $row_cells($y) {
                    if {[lsearch -exact $order [lindex $entry 2]] < 0} { lappend entries $entry }
                }
                foreach step $plan {
                    lassign $step cell position
                    lappend entries [list $position [expr {$position + [[$cell getMaster] getWidth]}] $cell]
                }
                set row_cells($y) $entries
                return 1
            }
        }
    }
    return 0
}

# The cell and the run of cells beside it are pushed by whole sites into the
# nearest gap that is wide enough.
proc push_row {inst master x y orient} {
    global row_cells row_span site_width
    set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    set row    [lsort -integer -index 0 $row_cells($y)]
    set index  [lsearch -exact -index 2 $row $inst]
    lassign $row_span($y) low high
    foreach sites {1 2 3} {
        set shift [expr {$sites * $site_width}]
        foreach side {1 -1} {
            # Cells that must move with the cell, up to a gap of the shift
            set run {}
            set i $index
            while {$i >= 0 && $i < [llength $row] && [llength $run] < 40} {
                lassign [lindex $row $i] a0 a1 cell
                lappend run $cell
                set next [expr {$i + $side}]
                if {$side == 1} {
                    set edge [expr {$next < [llength $row] ? [lindex $row $next 0] : $high}]
                    set room [expr {$edge - $a1}]
                } else {
                    set edge [expr {$next >= 0 ? [lindex $row $next 1] : $low}]
                    set room [expr {$a0 - $edge}]
                }
                if {$room >= $shift} break
                set i $next
            }
            if {$i < 0 || $i >= [llength $row] || [llength $run] >= 40} continue
            foreach new_orient [list $orient $mirror] {
                set clear 1
                set fixed 0
                foreach cell $run {
                    if {[$cell isFixed]} { set fixed 1 }
                    set box [$cell getBBox]
                    set cell_orient [expr {$cell eq $inst ? $new_orient : [$cell getOrient]}]
                    set new_cell_x [expr {[$box xMin] + $side * $shift}]
                    if {![cell_clear $cell [$cell getMaster] $new_cell_x $y $cell_orient]} { set clear 0; break }
                }
                if {!$clear || $fixed} continue
                foreach cell $run {
                    set new_cell_x [expr {[[$cell getBBox] xMin] + $side * $shift}]
                    if {$cell eq $inst} { $cell setOrient $new_orient }
                    $cell setLocation $new_cell_x $y
                }
                set entries {}
                foreach entry $row_cells($y) {
                    lassign $entry a0 a1 cell
                    if {[lsearch -exact $run $cell] >= 0} {
                        set entry [list [expr {$a0 + $side * $shift}] [expr {$a1 + $side * $shift}] $cell]
                    }
                    lappend entries $entry
                }
                set row_cells($y) $entries
                return 1
            }
        }
    }
    return 0
}

# =============================================================================
# Moves
# =============================================================================
# A move can free the place another cell needs, so the search runs again
# over the cells left.
set candidates [$rail_via_block getInsts]
set conflicts  0
set moved      0
for {set pass 0} {$pass < 4} {incr pass} {
set stuck {}
foreach inst $candidates {
    set master [$inst getMaster]
    if {![$master isCore] || ![llength [master_cuts $master]]} continue
    if {[$inst isFixed]} continue
    set box    [$inst getBBox]
    set x      [$box xMin]
    set y      [$box yMin]
    set orient [$inst getOrient]
    set height [$master getHeight]
    if {![too_close [placed_cuts $master $x $y $orient] $y [expr {$y + $height}]]} continue
    if {$pass == 0} { incr conflicts }

    # The mirror image in place first, then whole sites either way in
    # either image, then the rows above and below
    set done 0
    set width [$master getWidth]
    foreach row_step {0 1 -1 2 -2} {
        set new_y [expr {$y + $row_step * $height}]
        if {![info exists row_orient($new_y)]} continue
        set base [expr {$row_step == 0 ? $orient : $row_orient($new_y)}]
        set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} $base]
        for {set step 0} {$step <= $rail_via_reach && !$done} {incr step} {
            foreach sign {1 -1} {
                set new_x [expr {$x + $sign * $step * $site_width}]
                set here [expr {$step == 0 && $row_step == 0}]
                if {!$here && ![place_is_free $new_y $new_x [expr {$new_x + $width}] $inst]} continue
                foreach new_orient [list $mirror $base] {
                    if {$here && $new_orient eq $orient} continue
                    if {[too_close [placed_cuts $master $new_x $new_y $new_orient] $new_y [expr {$new_y + $height}]]} continue
                    $inst setOrient $new_orient
                    $inst setLocation $new_x $new_y
                    set entries {}
                    foreach entry $row_cells($y) {
                        if {[lindex $entry 2] ne $inst} { lappend entries $entry }
                    }
                    set row_cells($y) $entries
                    lappend row_cells($new_y) [list $new_x [expr {$new_x + $width}] $inst]
                    set done 1
                    break
                }
                if {$done || $step == 0} break
            }
        }
        if {$done} break
    }
    # Else the cell trades places with a neighbour in its row, each keeping
    # the pair's span
    if {!$done} {
        set done [swap_with_neighbour $inst $master $x $y $orient]
    }
    if {!$done} {
        set done [push_row $inst $master $x $y $orient]
    }
    if {$done} { incr moved }
    if {!$done} { lappend stuck $inst }
}
if {![llength $stuck]} break
set candidates $stuck
}

puts "rail vias: $conflicts cells within $rail_via_space nm of a rail V1 cut, $moved moved"
if {[llength $stuck]} {
    set names [lmap inst [lrange $stuck 0 9] { $inst getName }]
    error "rail vias: no free place found for [llength $stuck] cells: $names"
}
