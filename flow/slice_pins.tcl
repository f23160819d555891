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

# -----------------------------------------------------------------------------
# Cluster
# -----------------------------------------------------------------------------
# The pins sit at the east end of the south edge, which faces the die
# centre at R0, six M5 tracks a pin: two for the spacing, one spare for the
# straps and three more, because at three tracks a pin the four clusters
# left the top's router with most of its violations at the die centre. The
# pins follow the grid, so the straps keep their slots.
set m5_pitch     0.048
set m5_offset    0.012
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr pin_count }
}
set cluster_high [snap_down [expr {$width - 1.0}] $m5_pitch]
set cluster_low  [snap_down [expr {max(1.0, $cluster_high - 3 * 2 * $m5_pitch * $pin_count)}] $m5_pitch]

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

# The M5 track nearest x that keeps a track clear of every strap and of the
# other pins
proc free_track {x straps pins pitch offset} {
    for {set step 0} {$step < 200} {incr step} {
        foreach sign {1 -1} {
            set track [expr {[snap_down $x $pitch] + $offset + $sign * $step * $pitch}]
            set clear 1
            foreach used [concat $straps $pins] {
                lassign $used low high
                if {$track + $pitch > $low && $track - $pitch < $high} { set clear 0 }
            }
            if {$clear} { return $track }
        }
    }
    error "no free M5 track near [format %.3f $x]"
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# core_clk first takes the middle of the half edge. Once the other pins are
# placed, it moves to the median of their places, the middle of the cluster,
# and the other pins are placed again around it.
#
# The location is the centre of the pin shape, so the pin stands half its
# height above the edge to stay inside the die.
set clock_size {0.024 0.192}
set clock_y    [expr {[lindex $clock_size 1] / 2}]
set clock_x [free_track [expr {($cluster_low + $cluster_high) / 2}] $straps {} $m5_pitch $m5_offset]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $clock_y] -pin_size $clock_size

set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ne "core_clk"} {
        lappend signal_pins [$bterm getName]
    }
}
set_io_pin_constraint -pin_names $signal_pins -region bottom:$cluster_low-$cluster_high
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

proc pin_centers {block names} {
    set xs {}
    foreach name $names {
        set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    }
    lsort -real $xs
}
set xs [pin_centers $block $signal_pins]
set median [lindex $xs [expr {[llength $xs] / 2}]]
set clock_x [free_track $median $straps {} $m5_pitch $m5_offset]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $clock_y] -pin_size $clock_size
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# No two pins closer than two tracks, core_clk included
set xs [pin_centers $block $signal_pins]
set all [lsort -real [concat $xs $clock_x]]
foreach left [lrange $all 0 end-1] right [lrange $all 1 end] {
    if {$right - $left < 2 * $m5_pitch - 0.001} {
        error "pins at [format %.3f $left] and [format %.3f $right] um are closer than two tracks"
    }
}
set median [lindex $xs [expr {[llength $xs] / 2}]]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set report [open $out_dir/reports/pins.rpt w]
puts $report [format "%-24s %12.3f to %.3f um" cluster_region $cluster_low $cluster_high]
puts $report [format "%-24s %12.3f to %.3f um" signal_pins [lindex $xs 0] [lindex $xs end]]
puts $report [format "%-24s %12d" signal_pin_count [llength $xs]]
puts $report [format "%-24s %12.3f um" signal_pin_median $median]
puts $report [format "%-24s %12.3f um" core_clk_x $clock_x]
close $report

save_slice_stage $out_dir 2_3_pins
