# -----------------------------------------------------------------------------
# slice_pins.tcl
# Slice signal pins on M5 along the spine edge
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
load_slice_stage $platform $nldm $corner $out_dir/2_2_pdn.odb

set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set width [expr {double([$core xMax]) / $dbu}]

proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# -----------------------------------------------------------------------------
# Pin groups
# -----------------------------------------------------------------------------
# Pins are sorted by name, west to east: the lookup group, which faces the
# west end of the top, the events, which go to the statistics counters
# there, the pins that the die-centre stage drives or takes (reset and
# register link) round core_clk, the test pins, and the payload group, which
# faces the east end. The register link is matched by its prefix, so the map
# serves both register interfaces.
set lookup_patterns  {lane_valid* lane_data* queue_used* rsp_valid rsp_data* ready}
set event_patterns   {events*}
set centre_patterns  {rst_n reg_*}
set payload_patterns {cmd_valid cmd_ready cmd_data* free_ack evict_ack}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

set groups {lookup event centre other payload}
foreach group $groups { set ${group}_pins {} }
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} continue
    if {[matches $name $lookup_patterns]} {
        lappend lookup_pins $name
    } elseif {[matches $name $payload_patterns]} {
        lappend payload_pins $name
    } elseif {[matches $name $event_patterns]} {
        lappend event_pins $name
    } elseif {[matches $name $centre_patterns]} {
        lappend centre_pins $name
    } else {
        lappend other_pins $name
    }
}
foreach group $groups {
    if {![llength [set ${group}_pins]]} { error "pins: the $group group is empty" }
}

# -----------------------------------------------------------------------------
# Straps and free tracks
# -----------------------------------------------------------------------------
set m5_pitch  0.048
set m5_offset 0.012

# M5 supply straps that reach the south edge, as {low high} in microns
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M5" || [$box yMin] > 0} continue
            lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
}

# A pin keeps the 72 nm that wide M5 (the straps) needs from a minimum-width
# wire, so a track is free when its centre lies 84 nm or more from every
# strap edge.
set strap_clearance [expr {0.072 + 0.012}]

proc track_is_free {track straps} {
    foreach used $straps {
        lassign $used low high
        if {$track + $::strap_clearance > $low && $track - $::strap_clearance < $high} { return 0 }
    }
    return 1
}

# The free M5 track nearest x
proc free_track {x straps pitch offset} {
    for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
            set track [expr {[snap_down $x $pitch] + $offset + $sign * $step * $pitch}]
            if {[track_is_free $track $straps]} { return $track }
        }
    }
    error "no free M5 track near [format %.3f $x]"
}

# -----------------------------------------------------------------------------
# Clock pin
# -----------------------------------------------------------------------------
# core_clk takes the free track nearest the middle of the edge, so that every
# copy has its clock pin at the same place on its spine edge. The middle of
# the edge is also as far from the die centre in the west slices as in the
# east ones. The location is the centre of the pin shape, which stands half
# its height above the edge to stay inside the die.
set clock_size {0.024 0.192}
set clock_y    [expr {[lindex $clock_size 1] / 2}]
set clock_x    [free_track [expr {$width / 2}] $straps $m5_pitch $m5_offset]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $clock_y] -pin_size $clock_size

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# Each group gets six M5 tracks a pin: two for the spacing, one spare for the
# straps and three more, because at three tracks a pin the top's router left
# most of its violations where the pins met the spine. The end groups start
# 1 um inside the corners and the events follow the lookup group. The centre
# group is centred on core_clk where the events leave room, and the test pins
# take the room from there to the payload group. Neighbouring groups keep two
# tracks apart.
set pin_share [expr {6 * $m5_pitch}]
set group_gap [expr {2 * $m5_pitch}]

set lookup_low   [snap_up 1.0 $m5_pitch]
set lookup_high  [snap_up [expr {$lookup_low + $pin_share * [llength $lookup_pins]}] $m5_pitch]
set event_low    [expr {$lookup_high + $group_gap}]
set event_high   [snap_up [expr {$event_low + $pin_share * [llength $event_pins]}] $m5_pitch]
set payload_high [snap_down [expr {$width - 1.0}] $m5_pitch]
set payload_low  [snap_down [expr {$payload_high - $pin_share * [llength $payload_pins]}] $m5_pitch]

set centre_length [expr {$pin_share * [llength $centre_pins]}]
set centre_low    [snap_down [expr {$clock_x - $centre_length / 2}] $m5_pitch]
set centre_low    [expr {max($centre_low, $event_high + $group_gap)}]
set centre_high   [snap_up [expr {$centre_low + $centre_length}] $m5_pitch]
set other_low     [expr {$centre_high + $group_gap}]
set other_high    [expr {$payload_low - $group_gap}]

if {$clock_x <= $centre_low || $clock_x >= $centre_high} {
    error [format "pins: core_clk at %.3f um lies outside the centre group (%.3f to %.3f um)" $clock_x $centre_low $centre_high]
}
if {$other_high - $other_low < $pin_share * [llength $other_pins]} {
    error [format "pins: %d pins need %.3f um between the centre and payload groups, which leave %.3f um" \
        [llength $other_pins] [expr {$pin_share * [llength $other_pins]}] [expr {$other_high - $other_low}]]
}

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------
foreach group $groups {
    set_io_pin_constraint -pin_names [set ${group}_pins] -region bottom:[set ${group}_low]-[set ${group}_high]
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

proc pin_box {block name} {
    set bpins [[$block findBTerm $name] getBPins]
    if {![llength $bpins]} { error "pins: $name was not placed" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] != 0} {
        error "pins: $name is not on M5 at the south edge"
    }
    return $box
}

proc pin_centers {block names} {
    set xs {}
    foreach name $names {
        set box [pin_box $block $name]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    }
    lsort -real $xs
}

# Left to itself, the placer packed the 84 payload pins into 9 um at two
# tracks a pin. Its order by wire length is kept, and each group is then
# spread evenly over the free tracks of its region, two tracks or more from
# core_clk.
proc spread_group {block names low high straps clock_x pitch offset} {
    set slots {}
    for {set track [expr {[snap_up [expr {$low - $offset}] $pitch] + $offset}]} {$track <= $high + 1e-6} \
        {set track [expr {$track + $pitch}]} {
        if {[track_is_free $track $straps] && abs($track - $clock_x) > 2 * $pitch - 0.001} {
            lappend slots $track
        }
    }
    set order {}
    foreach name $names {
        set box [pin_box $block $name]
        lappend order [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] $name \
            [expr {double([$box dx]) / $::dbu}] [expr {double([$box dy]) / $::dbu}]]
    }
    set order [lsort -real -index 0 $order]
    set count [llength $order]
    if {[llength $slots] < 2 * $count} {
        error "pins: [llength $slots] free tracks for $count pins in [format %.3f $low] to [format %.3f $high] um"
    }
    set step [expr {double([llength $slots] - 1) / max(1, $count - 1)}]
    set index 0
    foreach entry $order {
        lassign $entry x name size_x size_y
        set track [lindex $slots [expr {int(round($index * $step))}]]
        place_pin -pin_name $name -layer M5 -location [list $track [expr {$size_y / 2}]] \
            -pin_size [list $size_x $size_y]
        incr index
    }
}
foreach group $groups {
    spread_group $block [set ${group}_pins] [set ${group}_low] [set ${group}_high] $straps $clock_x $m5_pitch $m5_offset
}

# Every pin in its own region
set extents {}
foreach group $groups {
    set xs   [pin_centers $block [set ${group}_pins]]
    set low  [set ${group}_low]
    set high [set ${group}_high]
    if {[lindex $xs 0] < $low || [lindex $xs end] > $high} {
        error [format "pins: the %s group spans %.3f to %.3f um, outside %.3f to %.3f um" \
            $group [lindex $xs 0] [lindex $xs end] $low $high]
    }
    dict set extents $group [list [lindex $xs 0] [lindex $xs end] [llength $xs]]
}

# No two pins closer than two tracks, core_clk included
set names {}
foreach group $groups { lappend names {*}[set ${group}_pins] }
set all [lsort -real [concat [pin_centers $block $names] $clock_x]]
foreach left [lrange $all 0 end-1] right [lrange $all 1 end] {
    if {$right - $left < 2 * $m5_pitch - 0.001} {
        error "pins at [format %.3f $left] and [format %.3f $right] um are closer than two tracks"
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $out_dir/reports/pins.rpt w]
foreach group $groups {
    lassign [dict get $extents $group] first last count
    puts $report [format "%-24s %12.3f to %.3f um" ${group}_region [set ${group}_low] [set ${group}_high]]
    puts $report [format "%-24s %12.3f to %.3f um, %d pins" ${group}_pins $first $last $count]
}
puts $report [format "%-24s %12.3f um" core_clk_x $clock_x]
puts $report [format "%-24s %12d" signal_pin_count [llength $names]]
close $report

save_slice_stage $out_dir 2_3_pins
