# -----------------------------------------------------------------------------
# crossing.tcl
# Band repeaters for the slice groups that face the far end
# -----------------------------------------------------------------------------
# Sourced by place.tcl before the first global placement, with block, dbu,
# die, slices, spans and slice_bands defined there.
#
# The east slices' lookup groups and events talk to the west end and the
# west slices' payload groups to the east end. Each such net gets three
# fixed repeaters: one in the spine row next to its slice pins, one in the
# channel between the slice columns and one at the far end, both at the
# height of a band of the slice row, the last just outside the macros of
# its end. From the spine the net reaches the channel, over the pin's slice
# on M7 and the band or along the spine, as the router finds room, and from
# the channel it runs straight in the band over the other column's slice.
# Both runs are kept from further buffering, and the run from the channel
# keeps to M6 and M7. With the first repeater in the channel the nets from
# it to the pins ran along the spine, up to 366 wires a cut beside the
# channel (run top_route_011), and with no channel repeater runs of up to
# 367 um broke the slew limit (run top_route_014). The nets from the far
# repeater to the logic stay open to repair.
#
# The nets alternate between the two bands of a row, which the payload bus
# shares. A request lane net reaches both east slices, whose pins face each
# other across the spine, so it crosses once, in either row, and its first
# repeater drives the pins of both.

# =============================================================================
# Places
# =============================================================================
proc overlaps {a0 a1 b0 b1} {
    expr {$a0 < $b1 && $b0 < $a1}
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
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        error "crossing: [llength $places] places for $count repeaters in [lmap v $box {expr {double($v) / $dbu}}] um"
    }
    return $places
}

# =============================================================================
# Nets of the crossing groups
# =============================================================================
# One job for each net and far end: its slice pins, the direction and the
# slice rows they lie in.
set jobs [dict create]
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
        set direction [expr {[$iterm isInputSignal] ? "in" : "out"}]
        set key [expr {$direction eq "in" ? "[[$iterm getNet] getName] $far" : "[$inst getName]/$name"}]
        dict lappend jobs $key [list $half $far $direction $iterm [[$iterm getBBox] xMin]]
    }
}

# Rows and bands: a net whose pins lie in both rows takes the rows in turn,
# and the nets of a row and far end take its bands in turn.
set lanes {}
foreach half {north south} {
    foreach far {west east} {
        foreach band [slice_bands $half] { dict set lanes [list $half $far $band] {} }
    }
}
set turn [dict create]
set order [lsort -command {apply {{a b} {
    expr {[lindex $a 1 0 4] < [lindex $b 1 0 4] ? -1 : [lindex $a 1 0 4] > [lindex $b 1 0 4]}
}}} [lmap {key entries} $jobs {list $key $entries}]]
foreach job $order {
    lassign $job key entries
    set halves [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    set far [lindex $entries 0 1]
    if {[llength $halves] > 1} {
        dict incr turn shared
        set half [lindex {north south} [expr {[dict get $turn shared] % 2}]]
    } else {
        set half [lindex $halves 0]
    }
    set bands [slice_bands $half]
    dict incr turn "$half $far"
    set band  [lindex $bands [expr {[dict get $turn "$half $far"] % [llength $bands]}]]
    dict lappend lanes [list $half $far $band] $entries
}

# =============================================================================
# Repeaters
# =============================================================================
set spine_low  [tcl::mathfunc::max {*}[lmap inst $slices {
    expr {[[$inst getBBox] yMax] < $middle ? [[$inst getBBox] yMax] : [$die yMin]}}]]
set spine_high [tcl::mathfunc::min {*}[lmap inst $slices {
    expr {[[$inst getBBox] yMin] > $middle ? [[$inst getBBox] yMin] : [$die yMax]}}]]
set reach [expr {round($band_box_width / 2 * $dbu)}]
set depth [expr {round(8 * $row_height * $dbu)}]

# Spine rows next to the pins of a job: those beside its slice row, or the
# whole spine for pins in both rows
proc spine_box {entries} {
    global spine_low spine_high reach depth
    set xs [lmap entry $entries {lindex $entry 4}]
    set x  [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set halves [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    if {[llength $halves] > 1} {
        return [list [expr {$x - $reach}] $spine_low [expr {$x + $reach}] $spine_high]
    } elseif {$halves eq "north"} {
        return [list [expr {$x - $reach}] [expr {$spine_high - $depth}] [expr {$x + $reach}] $spine_high]
    }
    return [list [expr {$x - $reach}] $spine_low [expr {$x + $reach}] [expr {$spine_low + $depth}]]
}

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

set band_nets  0
set band_cells {}
set index      0
dict for {lane group} $lanes {
    if {![llength $group]} continue
    lassign $lane half far band
    set channel [list [lindex [dict get $spans channel] 0] [lindex $band 0] \
                      [lindex [dict get $spans channel] 1] [lindex $band 1]]
    set far_places [free_places [end_box $far $band] $band_width [llength $group]]
    set mid_places [free_places $channel $band_width [llength $group]]
    foreach entries $group remote $far_places middle_place $mid_places {
        set near [lindex [free_places [spine_box $entries] $band_width 1] 0]
        set direction [lindex $entries 0 2]
        set tag [format "band_%s_%s_%d" $half $far $index]
        set places [dict create near $near mid $middle_place far $remote]
        set insts  {}
        if {$direction eq "in"} {
            # The far end drives: each repeater drives the next one towards
            # the slice pins, and the new net is the one it drives.
            set loads [lmap entry $entries {
                set iterm [lindex $entry 3]
                get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }]
            foreach {stage net} [list near ${tag}_pin mid ${tag}_run far ${tag}_run_band] {
                set place [dict get $places $stage]
                set inst [insert_buffer -buffer_cell $band_buffer -load_pins $loads \
                    -location [lmap value [lrange $place 0 1] {expr {double($value) / $dbu}}] \
                    -buffer_name ${tag}_$stage -net_name $net]
                set inst [place_fixed [get_full_name $inst] $place]
                dict set insts $stage $inst
                set loads [get_pins [$inst getName]/A]
            }
            set runs [list [output_net [dict get $insts mid]] [output_net [dict get $insts far]]]
        } else {
            # The slice pin drives: each repeater goes in after the last one,
            # and the new net is the one that feeds it.
            set driven [[[lindex $entries 0 3] getNet] getName]
            foreach {stage net} [list near ${tag}_pin mid ${tag}_run far ${tag}_run_band] {
                set place [dict get $places $stage]
                set inst [insert_buffer -buffer_cell $band_buffer -net [get_nets $driven] \
                    -location [lmap value [lrange $place 0 1] {expr {double($value) / $dbu}}] \
                    -buffer_name ${tag}_$stage -net_name $net]
                set inst [place_fixed [get_full_name $inst] $place]
                dict set insts $stage $inst
                set driven [[output_net $inst] getName]
            }
            set runs [list [output_net [dict get $insts near]] [output_net [dict get $insts mid]]]
        }
        foreach run $runs { $run setDoNotTouch 1 }
        foreach stage {near mid far} { lappend band_cells [get_cells [[dict get $insts $stage] getName]] }
        incr band_nets
        incr index
    }
    puts [format "crossing: %3d nets to the %s end over the %s band at %.1f to %.1f um" \
        [llength $group] $far $half [expr {double([lindex $band 0]) / $dbu}] [expr {double([lindex $band 1]) / $dbu}]]
}
set_dont_touch $band_cells
puts "crossing: $band_nets band nets kept from buffering"

# =============================================================================
# Slice chain port buffers
# =============================================================================
# A slice chain's port stands on the south edge below its column, and its
# port buffer joins no unit. It is fixed in the spine row next to the slice
# pin, so that port, buffer and pin line up on M7 and the chain wire never
# runs along the spine.
set chain_buffers 0
foreach inst $slices {
    set north [expr {[[$inst getBBox] yMin] > $middle}]
    foreach iterm [$inst getITerms] {
        if {![string match scan_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] eq "scan_en"} continue
        set buffer ""
        foreach other [[$iterm getNet] getITerms] {
            set candidate [$other getInst]
            if {$candidate eq $inst || ![regexp {^BUF} [[$candidate getMaster] getName]]} continue
            foreach pin [$candidate getITerms] {
                if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} { set buffer $candidate }
            }
        }
        if {$buffer eq ""} continue
        set x [[$iterm getBBox] xMin]
        set box [expr {$north ? [list [expr {$x - $reach}] [expr {$spine_high - $depth}] [expr {$x + $reach}] $spine_high]
                              : [list [expr {$x - $reach}] $spine_low [expr {$x + $reach}] [expr {$spine_low + $depth}]]}]
        set place [lindex [free_places $box [[$buffer getMaster] getWidth] 1] 0]
        if {[$buffer getRegion] ne "NULL"} { [$buffer getRegion] removeInst $buffer }
        lassign $place px py orient
        $buffer setOrient $orient
        $buffer setLocation $px $py
        $buffer setPlacementStatus FIRM
        incr chain_buffers
    }
}
puts "crossing: $chain_buffers slice chain port buffers fixed in the spine by their pins"
