# -----------------------------------------------------------------------------
# place.tcl
# Scan, placement and timing repair of top cells
# -----------------------------------------------------------------------------

set ::env(TOP_IN_DB) $::env(TOP_OUT)/3_pdn.odb
source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_wire_rc -clock -layer M5

# =============================================================================
# Scan flops
# =============================================================================
source $::env(SCAN_SWAP_TCL)
global_connect

# Port buffers come first, so that they join the units of their logic.
# test_mode is held at 0 by case analysis, which keeps the port buffer and
# the limit repair off its net, while sign-off still holds the slew of the
# net that reaches every slice and both end regions (over 600 ps unbuffered).
# The case is lifted until the limit repair is done.
unset_case_analysis [get_ports test_mode]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# =============================================================================
# Payload regions
# =============================================================================
# Every region is closed to the cells of no region, so each box is only as
# tall as its members need at half density.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set slices [find_macros $slice_master]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set halo   [expr {round($slice_halo * $dbu)}]
set spine_high   [tcl::mathfunc::min {*}[lmap inst $slices {expr {[[$inst getBBox] yMin] > $middle ? [[$inst getBBox] yMin] : [$die yMax]}}]]
set spine_low    [tcl::mathfunc::max {*}[lmap inst $slices {expr {[[$inst getBBox] yMax] < $middle ? [[$inst getBBox] yMax] : 0}}]]
set west_high    [expr {[tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]] - $halo}]
set east_low     [expr {[tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]] + $halo}]
set channel_low  [expr {[tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMax}]] + $halo}]
set channel_high [expr {[tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMin}]] - $halo}]
set spans [dict create \
    west    [list [$die xMin] $west_high] \
    east    [list $east_low [$die xMax]] \
    channel [list $channel_low $channel_high]]

# Reserved M6 bands of the slices on one side of the spine, as {low high}
# in die coordinates
proc slice_bands {half} {
    global slices middle
    set bands {}
    foreach inst $slices {
        if {($half eq "north") != ([[$inst getBBox] yMin] > $middle)} continue
        foreach box [band_boxes $inst] { lappend bands [list [lindex $box 1] [lindex $box 3]] }
    }
    lsort -unique -integer -index 0 $bands
}

# A payload stage stands level with the two bands of its side, so that its
# bus runs straight over the slices on M6, stays out of the spine and can
# split over both bands. One band alone would hold the 257 install wires at
# 83% of its tracks, against 70%.
proc make_region {name half span members} {
    global block dbu row_height die
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    lassign $span low high
    set bands  [slice_bands $half]
    if {![llength $bands]} { error "place: no M6 band on the $half side" }
    set band_low  [tcl::mathfunc::min {*}[lmap band $bands {lindex $band 0}]]
    set band_high [tcl::mathfunc::max {*}[lmap band $bands {lindex $band 1}]]
    set centre    [expr {($band_low + $band_high) / 2}]

    # The box grows until its rows outside the SRAMs and their halos hold
    # the members at half density.
    set height [expr {$band_high - $band_low}]
    while 1 {
        set bottom [expr {max([$die yMin], min([$die yMax] - $height, $centre - $height / 2))}]
        set box    [list $low $bottom $high [expr {$bottom + $height}]]
        set free   [expr {double($high - $low) * $height}]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set macro [$inst getBBox]
            set dx [expr {min($high, [$macro xMax]) - max($low, [$macro xMin])}]
            set dy [expr {min($bottom + $height, [$macro yMax]) - max($bottom, [$macro yMin])}]
            if {$dx > 0 && $dy > 0} { set free [expr {$free - double($dx) * $dy}] }
        }
        if {$free >= 2.0 * $area || $height >= [$die yMax] - [$die yMin]} break
        set height [expr {$height + round($row_height * $dbu)}]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach inst $members { $region addInst $inst }
    puts [format "place: region %s holds %d instances in %.1f x %.1f um" $name [llength $members] \
        [expr {double($high - $low) / $dbu}] [expr {double($height) / $dbu}]]
}

proc matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} { lappend found $inst; break }
        }
    }
    if {![llength $found]} { error "place: no instance matches $patterns" }
    return $found
}

# Nets of a bus register, from its output through the buffers and inverters
# that synthesis put behind it
proc bus_nets {net depth} {
    set found [list $net]
    if {$depth > 4} { return $found }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} { lappend found {*}[bus_nets [$out getNet] [expr {$depth + 1}]] }
    }
    return $found
}

proc register_nets {inst} {
    set out [$inst findITerm QN]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { return {} }
    return [bus_nets [$out getNet] 0]
}

# The inverter behind each bus register stands with the register, so that
# it drives the long net over the slice and can be sized for it.
proc with_repeaters {registers} {
    set members $registers
    foreach inst $registers {
        foreach net [lrange [register_nets $inst] 1 end] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend members [$iterm getInst] }
            }
        }
    }
    return [lsort -unique $members]
}

foreach {name rule} $payload_regions {
    lassign $rule half end patterns
    make_region $name $half [dict get $spans $end] [with_repeaters [matching $patterns]]
}

# =============================================================================
# Units
# =============================================================================
# Each unit's registers are held to the end that the plan gives it, so that
# only the buses between units cross the spine. The few retiming flops at
# the die centre stand in the channel just north of the spine, with the
# logic in front of them, and stay there until legalization.
proc sequential {inst} {
    regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]
}

proc fanin_cone {registers} {
    set found [dict create]
    set front $registers
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    if {[[$source getMaster] isBlock] || [sequential $source]} continue
                    if {[dict exists $found $source] || [$source getRegion] ne "NULL"} continue
                    dict set found $source 1
                    lappend next $source
                }
            }
        }
        set front $next
    }
    concat $registers [dict keys $found]
}

# Rows of an end that no payload region holds, as boxes
proc free_boxes {span} {
    global block die
    lassign $span low high
    set taken {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[$box xMin] < $high && [$box xMax] > $low} { lappend taken [list [$box yMin] [$box yMax]] }
        }
    }
    set boxes {}
    set from [$die yMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span y0 y1
        if {$y0 > $from} { lappend boxes [list $low $from $high $y0] }
        set from [expr {max($from, $y1)}]
    }
    if {$from < [$die yMax]} { lappend boxes [list $low $from $high [$die yMax]] }
    return $boxes
}

# A region closes its rows to every other cell, so each remaining cell joins
# the unit that most of its neighbours belong to, over nets of at most 32
# pins, until no label changes. The spine and the channel belong to no end,
# so global placement leaves them to the buffers of timing-driven placement
# and of repair.
proc spread_labels {labels} {
    upvar $labels label
    for {set round 0} {$round < 30} {incr round} {
        set changed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {[info exists label($inst)] || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                set pins [$net getITerms]
                if {[llength $pins] > 32} continue
                foreach other $pins {
                    set neighbour [$other getInst]
                    if {[info exists label($neighbour)]} { dict incr votes $label($neighbour) }
                }
            }
            if {![dict size $votes]} continue
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            set pending($inst) $best
            incr changed
        }
        foreach inst [array names pending] { set label($inst) $pending($inst) }
        array unset pending
        if {!$changed} break
    }
}

set centre_box {}
array set unit_of {}
foreach {name side patterns} $unit_regions {
    foreach inst [matching $patterns] {
        if {[$inst getRegion] eq "NULL"} { set unit_of($inst) $name }
    }
}
foreach {name side patterns} $unit_regions {
    if {$side ne "centre"} continue
    foreach inst [fanin_cone [lmap {inst unit} [array get unit_of] {expr {$unit eq $name ? $inst : [continue]}}]] {
        set unit_of($inst) $name
    }
}
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] { set unit_of($inst) [$region getName] }
}
spread_labels unit_of

# Cells next to a payload stage join the unit of that stage's end.
set side_unit [dict create]
foreach {name side patterns} $unit_regions { dict set side_unit $side $name }
dict set side_unit channel [dict get $side_unit centre]
foreach {name rule} $payload_regions {
    dict set side_unit $name [dict get $side_unit [lindex $rule 1]]
}
set loose 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getRegion] ne "NULL"} continue
    if {![info exists unit_of($inst)]} {
        set unit_of($inst) [dict get $side_unit west]
        incr loose
    } elseif {[dict exists $side_unit $unit_of($inst)]} {
        set unit_of($inst) [dict get $side_unit $unit_of($inst)]
    }
}
puts "place: $loose cells joined to no unit go west"

foreach {name side patterns} $unit_regions {
    set members [lmap {inst unit} [array get unit_of] {
        expr {$unit eq $name && [$inst getRegion] eq "NULL" ? $inst : [continue]}
    }]
    if {$side eq "centre"} {
        set area 0.0
        foreach inst $members {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
        set height [expr {round($area / $centre_density / ($channel_high - $channel_low))}]
        set centre_box [list $channel_low $spine_high $channel_high [expr {$spine_high + $height}]]
        set boxes [list $centre_box]
    } else {
        set boxes [free_boxes [dict get $spans $side]]
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes { odb::dbBox_create $region {*}$box }
    foreach inst $members { $region addInst $inst }
    puts [format "place: unit region %s holds %d instances in %d boxes" $name [llength $members] [llength $boxes]]
}

# =============================================================================
# Crossing groups
# =============================================================================
source [file join [file dirname [info script]] crossing.tcl]

# =============================================================================
# Global placement and stitching
# =============================================================================
# The spine between the ends is kept for wires and for the repeaters that
# repair puts on them. End logic placed on its rows took the spine's tracks
# among the slice pin clusters (run top_route_004), and with no rows there
# every repeater of a spine net crowded into the channel at the die centre,
# with 911 pins over the slew limit (run top_route_005). So the spine is
# closed to global placement and opened again for repair.
set spine_block [odb::dbBlockage_create $block \
    [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]] $spine_low \
    [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]] $spine_high]

# Chains are stitched by location, so they follow a first placement.
global_placement -density $place_density -skip_routability
source $::env(SCAN_STITCH_TCL)

# Every unit stays held through timing-driven placement. Every slice
# interface is registered at both ends, so no path gains from a unit cell
# in the channel, and released there, 88 command arbiter registers of the
# NE slice's buffer moved into the channel between the south slices and
# drew its command bus along the spine.

# =============================================================================
# Payload bus wires
# =============================================================================
# The only rows between a bus end and the channel stage are those of the
# spine, so a repeater on a payload bus would pull it down onto the spine.
# The bus nets, from each bus register through the inverter that synthesis
# put behind it, are kept from buffering and run over the slice bands
# unbroken. Their drivers may
# still be sized. Scan stitching connects to these nets, so it comes first.
#
# A stage register whose output reaches logic gates at the sink, such as a
# valid bit, keeps its net open to repair: kept whole, one such net of the
# install stage drove nine gates over the NE slice at 469 ps of slew (run
# top_route_017).
foreach {half patterns} $payload_buses {
    set kept 0
    set open 0
    foreach inst [matching $patterns] {
        foreach net [register_nets $inst] {
            set gates 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {![sequential $load] && ![regexp {^(BUF|INV)} [[$load getMaster] getName]]} { incr gates }
            }
            if {$gates} {
                incr open
                continue
            }
            $net setDoNotTouch 1
            incr kept
        }
    }
    puts "place: $kept nets of the $half payload bus kept from buffering, $open control nets left to repair"
}

global_placement -density $place_density -timing_driven -incremental
global_connect

# Legalization keeps every other cell out of a region, which the ends have
# no room for, so the regions go once global placement has set the bus ends.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
odb::dbBlockage_destroy $spine_block

# =============================================================================
# Repair
# =============================================================================
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 100

detailed_placement
improve_placement
check_placement
global_connect

# =============================================================================
# Reports
# =============================================================================
estimate_parasitics -placement
file mkdir $out_dir/reports
set report $out_dir/reports/place.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Own cells by Vt, taps and macros aside
set counts {L 0 R 0 SL 0 other 0}
set area 0.0
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { set vt other }
    dict incr counts $vt
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set out [open $report a]
puts $out [format "cells %d  area %.1f um2  LVT %d  RVT %d  SLVT %d (%.1f %%)  other %d" $cells $area \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts other]]
close $out

save_stage 4_place
