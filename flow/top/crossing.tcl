# -----------------------------------------------------------------------------
# crossing.tcl
# Band repeaters for the slice groups that face the far end
# -----------------------------------------------------------------------------
# Sourced by place.tcl before the first global placement, with block, dbu,
# die, slices, spans and slice_bands defined there.
#
# The east slices' lookup groups and events talk to the west end and the
# west slices' payload groups to the east end. Each such net gets a pair of
# fixed repeaters at the height of the free band of its slice row: one in
# the channel between the slice columns and one at the far end, just
# outside the macros there. The net between them can only run straight over
# the other column's slice in that band, so it never enters the spine, and
# it is kept from further buffering. The short nets from the channel
# repeater to the slice pins and from the far repeater to the logic stay
# open to repair.

# =============================================================================
# Places
# =============================================================================
proc overlaps {a0 a1 b0 b1} {
    expr {$a0 < $b1 && $b0 < $a1}
}

# Free band of a slice row, the one that the payload bus leaves free
proc free_band {half} {
    set bands [slice_bands $half]
    if {[llength $bands] < 2} { error "crossing: fewer than two M6 bands on the $half side" }
    lindex $bands [expr {$half eq "north" ? "end" : 0}]
}

# Macro boxes with their halos, in die coordinates
proc macro_boxes {} {
    global block dbu slice_master slice_halo sram_halo
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set halo [expr {round(([[$inst getMaster] getName] eq $slice_master ? $slice_halo : $sram_halo) * $dbu)}]
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $boxes
}

# Box of rows at band height beside the macro of an end that stands nearest
# the slices, on its side that faces them
proc end_box {side band} {
    global spans dbu band_box_width
    lassign $band y0 y1
    lassign [dict get $spans $side] low high
    set facing [expr {$side eq "west" ? $high : $low}]
    set nearest {}
    foreach box [macro_boxes] {
        lassign $box bx0 by0 bx1 by1
        if {![overlaps $by0 $by1 $y0 $y1] || $bx1 <= $low || $bx0 >= $high} continue
        if {$side eq "west" && ($nearest eq "" || $bx1 > $nearest)} { set nearest $bx1; set facing $bx0 }
        if {$side eq "east" && ($nearest eq "" || $bx0 < $nearest)} { set nearest $bx0; set facing $bx1 }
    }
    set width [expr {round($band_box_width * $dbu)}]
    if {$side eq "west"} {
        return [list [expr {$facing - $width}] $y0 $facing $y1]
    }
    return [list $facing $y0 [expr {$facing + $width}] $y1]
}

# Legal free places for cells of a width in a box, row by row from the
# row nearest the band's middle, as {x y orient}
proc free_places {box width count} {
    global block
    lassign $box x0 y0 x1 y1
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set b [$inst getBBox]
        if {[overlaps [$b xMin] [$b xMax] $x0 $x1] && [overlaps [$b yMin] [$b yMax] $y0 $y1]} {
            lappend taken [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        }
    }
    set middle [expr {($y0 + $y1) / 2}]
    set rows {}
    foreach row [$block getRows] {
        set rb [$row getBBox]
        if {[$rb yMin] < $y0 || [$rb yMax] > $y1 || ![overlaps [$rb xMin] [$rb xMax] $x0 $x1]} continue
        lappend rows [list [expr {abs(([$rb yMin] + [$rb yMax]) / 2 - $middle)}] $row]
    }
    set places {}
    foreach entry [lsort -integer -index 0 $rows] {
        set row  [lindex $entry 1]
        set rb   [$row getBBox]
        set site [[$row getSite] getWidth]
        set x    [expr {[$rb xMin] + int(ceil(double(max($x0, [$rb xMin]) - [$rb xMin]) / $site)) * $site}]
        set end  [expr {min($x1, [$rb xMax])}]
        while {$x + $width <= $end && [llength $places] < $count} {
            set clear 1
            foreach b $taken {
                lassign $b tx0 ty0 tx1 ty1
                if {[overlaps $tx0 $tx1 $x [expr {$x + $width}]] && [overlaps $ty0 $ty1 [$rb yMin] [$rb yMax]]} {
                    set clear 0
                    set x [expr {[$rb xMin] + int(ceil(double($tx1 - [$rb xMin]) / $site)) * $site}]
                    break
                }
            }
            if {!$clear} continue
            lappend places [list $x [$rb yMin] [$row getOrient]]
            set x [expr {$x + $width + $site}]
        }
    }
    if {[llength $places] < $count} {
        error "crossing: [llength $places] places for $count repeaters in [lmap v $box {expr {double($v) / [ord::get_db_block] getDbUnitsPerMicron}}]"
    }
    return $places
}

# =============================================================================
# Nets of the crossing groups
# =============================================================================
# Each entry: slice half, far end, direction and the slice pins, in the
# order of their place along the slice edge.
set crossings {}
foreach inst $slices {
    set box  [$inst getBBox]
    set half [expr {[$box yMin] > $middle ? "north" : "south"}]
    set west [expr {[$box xMax] < ([$die xMin] + [$die xMax]) / 2}]
    set far      [expr {$west ? "east" : "west"}]
    set patterns [expr {$west ? $payload_pins : $lookup_pins}]
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set hit 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set hit 1; break } }
        if {!$hit} continue
        lappend crossings [list $half $far [expr {[$iterm isInputSignal] ? "in" : "out"}] $iterm [[$iterm getBBox] xMin]]
    }
}

# =============================================================================
# Repeaters
# =============================================================================
set band_master [[ord::get_db] findMaster $band_buffer]
if {$band_master eq "NULL"} { error "crossing: no master $band_buffer" }
set band_width [$band_master getWidth]

proc place_fixed {name place} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "crossing: no instance $name" }
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

proc output_net {inst} {
    [$inst findITerm Y] getNet
}

set band_nets 0
set band_cells {}
foreach half {north south} {
    set band [free_band $half]
    foreach far {west east} {
        set group [lsort -integer -index 4 [lmap entry $crossings {
            expr {[lindex $entry 0] eq $half && [lindex $entry 1] eq $far ? $entry : [continue]}
        }]]
        if {![llength $group]} continue
        set channel [list [lindex [dict get $spans channel] 0] [lindex $band 0] \
                          [lindex [dict get $spans channel] 1] [lindex $band 1]]
        set near_places [free_places $channel $band_width [llength $group]]
        set far_places  [free_places [end_box $far $band] $band_width [llength $group]]
        set index 0
        foreach entry $group near $near_places remote $far_places {
            lassign $entry - - direction iterm
            set pin  [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set tag  [format "band_%s_%s_%d" $half $far $index]
            set location [lmap v [lrange $near 0 1] {expr {double($v) / $dbu}}]
            set far_location [lmap v [lrange $remote 0 1] {expr {double($v) / $dbu}}]
            if {$direction eq "in"} {
                # Far end drives: the channel repeater drives the slice pin
                # and the far repeater drives the channel repeater.
                set exit [insert_buffer -buffer_cell $band_buffer -load_pins $pin -location $location \
                    -buffer_name ${tag}_near -net_name ${tag}_pin]
                set near_inst [place_fixed [get_full_name $exit] $near]
                set far_inst [insert_buffer -buffer_cell $band_buffer \
                    -load_pins [get_pins [$near_inst getName]/A] -location $far_location \
                    -buffer_name ${tag}_far -net_name ${tag}_run]
                set far_inst [place_fixed [get_full_name $far_inst] $remote]
                set run [output_net $far_inst]
            } else {
                # The slice pin drives: the channel repeater takes it and the
                # far repeater drives the far logic.
                set net_name [[$iterm getNet] getName]
                set first [insert_buffer -buffer_cell $band_buffer -net [get_nets $net_name] -location $location \
                    -buffer_name ${tag}_near -net_name ${tag}_run]
                set near_inst [place_fixed [get_full_name $first] $near]
                set far_inst [insert_buffer -buffer_cell $band_buffer -net [get_nets [[output_net $near_inst] getName]] \
                    -location $far_location -buffer_name ${tag}_far -net_name ${tag}_load]
                set far_inst [place_fixed [get_full_name $far_inst] $remote]
                set run [output_net $near_inst]
            }
            $run setDoNotTouch 1
            lappend band_cells [get_cells [$near_inst getName]] [get_cells [$far_inst getName]]
            incr band_nets
            incr index
        }
        puts [format "crossing: %d %s nets of the %s row over the %s band at %.1f to %.1f um" \
            [llength $group] [expr {$far eq "west" ? "lookup" : "payload"}] $half $half \
            [expr {double([lindex $band 0]) / $dbu}] [expr {double([lindex $band 1]) / $dbu}]]
    }
}
set_dont_touch $band_cells
puts "crossing: $band_nets band nets kept from buffering"
