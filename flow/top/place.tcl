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

# =============================================================================
# Payload regions
# =============================================================================
# Every region is closed to the cells of no region, so each box is only as
# tall as its members need at half density, and stands next to the spine on
# the side of its bus.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set slices [find_macros $slice_master]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set margin [expr {round($region_margin * $dbu)}]
set halo   [expr {round($slice_halo * $dbu)}]
set north_low    [expr {[tcl::mathfunc::min {*}[lmap inst $slices {expr {[[$inst getBBox] yMin] > $middle ? [[$inst getBBox] yMin] : [$die yMax]}}]] + $margin}]
set south_high   [expr {[tcl::mathfunc::max {*}[lmap inst $slices {expr {[[$inst getBBox] yMax] < $middle ? [[$inst getBBox] yMax] : 0}}]] - $margin}]
set west_high    [expr {[tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]] - $halo}]
set east_low     [expr {[tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]] + $halo}]
set channel_low  [expr {[tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMax}]] + $halo}]
set channel_high [expr {[tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMin}]] - $halo}]
set spans [dict create \
    west    [list [$die xMin] $west_high] \
    east    [list $east_low [$die xMax]] \
    channel [list $channel_low $channel_high]]

proc make_region {name half span members} {
    global block dbu north_low south_high row_height
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    lassign $span low high
    set height [expr {max(round(4 * $row_height * $dbu), round(2.0 * $area / ($high - $low)))}]
    if {$half eq "north"} {
        set box [list $low $north_low $high [expr {$north_low + $height}]]
    } else {
        set box [list $low [expr {$south_high - $height}] $high $south_high]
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
# Global placement and stitching
# =============================================================================
# Chains are stitched by location, so they follow a first placement.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
global_placement -density $place_density -skip_routability
source $::env(SCAN_STITCH_TCL)

# =============================================================================
# Payload bus wires
# =============================================================================
# The only rows between a bus end and the channel stage are those of the
# spine, so a repeater on a payload bus would pull it down onto the spine.
# The bus nets, from each bus register through the inverter that synthesis
# put behind it, are kept from buffering and run over the slice bands
# unbroken. Their drivers may
# still be sized. Scan stitching connects to these nets, so it comes first.
foreach {half patterns} $payload_buses {
    set kept 0
    foreach inst [matching $patterns] {
        foreach net [register_nets $inst] {
            $net setDoNotTouch 1
            incr kept
        }
    }
    puts "place: $kept nets of the $half payload bus kept from buffering"
}

global_placement -density $place_density -timing_driven -incremental
global_connect

# Legalization keeps every other cell out of a region, which the ends have
# no room for, so the regions go once global placement has set the bus ends.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# =============================================================================
# Repair
# =============================================================================
estimate_parasitics -placement
repair_design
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
