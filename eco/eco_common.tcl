# -----------------------------------------------------------------------------
# eco_common.tcl
# Steps shared by the slice and top ECO stages
# -----------------------------------------------------------------------------

# =============================================================================
# Stepping A's state
# =============================================================================
# Every instance by name, with master, place, orientation and status
proc eco_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $snapshot
}

proc eco_wired_nets {block} {
    set wired [dict create]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
    }
    return $wired
}

# Instances that the edit added, and names of those it removed
proc eco_compare {block snapshot} {
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $snapshot [$inst getName]]} { lappend added $inst }
    }
    set removed {}
    dict for {name entry} $snapshot {
        if {[$block findInst $name] eq "NULL"} { lappend removed $name }
    }
    list $added $removed
}

# =============================================================================
# Port buffers
# =============================================================================
# A port buffer of stepping A goes with the old cone when every load that it
# had is replaced, and the new gates would then load the port. Each input
# port's buffer is recorded before the netlist is taken, as
# {name master x y orient input output net}, and a buffer that went is put
# back in its place on the same nets. Returns the names put back.
proc eco_port_buffers {block} {
    set buffers [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set input [lindex [$net getITerms] 0]
        set inst  [$input getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                dict set buffers [$bterm getName] [list [$inst getName] [[$inst getMaster] getName] \
                    {*}[$inst getLocation] [$inst getOrient] [[$input getMTerm] getName] \
                    [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
            }
        }
    }
    return $buffers
}

proc eco_restore_port_buffers {block buffers} {
    set db [ord::get_db]
    set restored {}
    dict for {port entry} $buffers {
        lassign $entry name master x y orient input output output_net
        if {[$block findInst $name] ne "NULL"} continue
        set net [[$block findBTerm $port] getNet]
        if {$net eq "NULL"} continue
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm $input] connect $net
        set driven [$block findNet $output_net]
        if {$driven eq "NULL"} { set driven [odb::dbNet_create $block $output_net] }
        [$inst findITerm $output] connect $driven
        lappend restored $name
    }
    return $restored
}

# The cones come from synthesis, where a port drives its logic directly.
# Stepping A buffers every input port, so a new gate on a port's net would
# stand beside the buffer and load the port. Such inputs are moved to the
# buffer's output. Returns the number of pins moved.
proc eco_behind_port_buffers {block added} {
    set new [dict create]
    foreach inst $added { dict set new [$inst getName] 1 }
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set kept {}
        set new_pins {}
        foreach iterm [$net getITerms] {
            if {[dict exists $new [[$iterm getInst] getName]]} {
                lappend new_pins $iterm
            } else {
                lappend kept $iterm
            }
        }
        if {![llength $new_pins] || [llength $kept] != 1} continue
        set buffer [[lindex $kept 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set output {}
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL"} continue
        foreach iterm $new_pins {
            $iterm disconnect
            $iterm connect $output
            incr moved
        }
    }
    return $moved
}

# =============================================================================
# Placement
# =============================================================================
# Stepping A's cells are locked and the new ones legalized within a given
# distance, in whole microns, of where the edit put them.
proc eco_place_new {block added max_displacement} {
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    foreach inst $added {
        if {[$inst getPlacementStatus] in {NONE UNPLACED LOCKED}} { $inst setPlacementStatus PLACED }
    }
    detailed_placement -max_displacement $max_displacement
}

proc eco_release {block snapshot} {
    dict for {name entry} $snapshot {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $inst setPlacementStatus [lindex $entry 4]
    }
}

# =============================================================================
# Touched nets
# =============================================================================
# The nets of the new cells, and every net that had wires in stepping A and
# has none now, lose what wiring is left, so that the router takes them
# whole. Returns their names.
proc eco_unwire_touched {block added wired} {
    set touched [dict create]
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        dict set touched [$net getName] $net
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [lsort [dict keys $touched]]
}

# =============================================================================
# Rail cut keep-out
# =============================================================================
# A blockage on the cut layer round each rail via array, wider by the margin
# in microns, so that the router keeps its own cuts off the rail cuts.
proc eco_rail_keepouts {block layer_name margin} {
    set tech   [[ord::get_db] getTech]
    set layer  [$tech findLayer $layer_name]
    set margin [expr {round($margin * [$tech getDbUnitsPerMicron])}]
    set keepouts {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set cuts [lmap shape [$sbox getViaBoxes] {
                    if {[$shape getTechLayer] ne $layer} continue
                    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }]
                if {![llength $cuts]} continue
                set x0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 0 }]]
                set y0 [tcl::mathfunc::min {*}[lmap cut $cuts { lindex $cut 1 }]]
                set x1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 2 }]]
                set y1 [tcl::mathfunc::max {*}[lmap cut $cuts { lindex $cut 3 }]]
                lappend keepouts [odb::dbObstruction_create $block $layer \
                    [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
            }
        }
    }
    return $keepouts
}

# A keep-out that a cut of stepping A's wiring already comes into would have
# the router rework that wiring, and the net beside it, so such keep-outs
# are taken out again. The report is that of a check of the unchanged
# wiring with all keep-outs in. Returns the keep-outs that stay.
proc eco_drop_crossed_keepouts {keepouts report} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set crossed {}
    if {[file exists $report]} {
        set in [open $report]
        foreach line [split [read $in] \n] {
            if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
                lappend crossed [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
            }
        }
        close $in
    }
    set kept {}
    foreach keepout $keepouts {
        set box [$keepout getBBox]
        set hit 0
        foreach marker $crossed {
            lassign $marker x0 y0 x1 y1
            if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
                set hit 1
                break
            }
        }
        if {$hit} {
            odb::dbObstruction_destroy $keepout
        } else {
            lappend kept $keepout
        }
    }
    return $kept
}

# The router writes one marker block a violation, and no report after a
# clean route.
proc eco_route_violations {report} {
    if {![file exists $report]} { return 0 }
    set in [open $report]
    set count [regexp -all -line {^\s*violation type} [read $in]]
    close $in
    return $count
}

# =============================================================================
# Layout checks
# =============================================================================
proc eco_layout_faults {block snapshot report_dir} {
    set faults {}
    if {[catch {check_placement -verbose} message]} {
        lappend faults "placement: $message"
    }

    # Every tap and macro of stepping A stands where it stood.
    set moved 0
    set count 0
    dict for {name entry} $snapshot {
        set master [lindex $entry 0]
        if {![string match TAPCELL* $master] && [string match *_ASAP7_75t_* $master]} continue
        incr count
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getLocation] ne [lrange $entry 1 2] || [$inst getOrient] ne [lindex $entry 3]} {
            incr moved
        }
    }
    if {$moved} { lappend faults "taps and macros: $moved of $count are missing or moved" }

    set antennas [check_antennas -report_file $report_dir/eco_antenna.rpt]
    if {$antennas != 0} { lappend faults "antenna: $antennas violations" }

    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $report_dir/eco_power_grid_$net.rpt} message]} {
            lappend faults "supply: $net grid is not connected ($message)"
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on its rail"
            }
        }
    }
    return $faults
}

# =============================================================================
# Report
# =============================================================================
proc eco_report {report block snapshot added removed rerouted violations} {
    set flops 0
    set masters [dict create]
    foreach inst $added {
        set master [[$inst getMaster] getName]
        dict incr masters $master
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { incr flops }
    }
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $snapshot $name]} continue
        set entry [dict get $snapshot $name]
        if {[regexp {^(FILLER|DECAP)} [lindex $entry 0]]} continue
        if {[$inst getLocation] ne [lrange $entry 1 2] || [$inst getOrient] ne [lindex $entry 3]} {
            lappend moved $name
        }
    }
    set out [open $report a]
    puts $out ""
    puts $out [format "%-28s %6d" "cells added" [llength $added]]
    puts $out [format "%-28s %6d" "flops added" $flops]
    puts $out [format "%-28s %6d" "cells removed" [llength $removed]]
    puts $out [format "%-28s %6d" "cells of stepping A moved" [llength $moved]]
    puts $out [format "%-28s %6d" "nets routed again" [llength $rerouted]]
    puts $out [format "%-28s %6d" "router violations" $violations]
    puts $out "added by cell:"
    foreach {master count} [lsort -integer -decreasing -stride 2 -index 1 $masters] {
        puts $out [format "  %5d  %s" $count $master]
    }
    puts $out "removed:"
    foreach name $removed { puts $out "  $name [lindex [dict get $snapshot $name] 0]" }
    foreach name [lrange $moved 0 19] { puts $out "  moved $name" }
    close $out
}

# Output pins of the new cells, for the paths through them
proc eco_output_pins {block added} {
    set pins {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {$pin ne "NULL" && $pin ne ""} { lappend pins $pin }
        }
    }
    return $pins
}

# =============================================================================
# Scan chains
# =============================================================================
# The driving port or cell pin behind repeaters, as {port NAME} or
# {pin INSTANCE PIN}
proc eco_net_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            return [list pin $inst [[$driver getMTerm] getName]]
        }
        set net "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { set net [$pin getNet] }
        }
    }
    return {}
}

# The clock port or clock gate output behind a clock pin, through
# repeaters, and with through_gates also through clock gates to the port
proc eco_clock_source {net {through_gates 0}} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set source [eco_net_source $net]
        if {[lindex $source 0] eq "port"} { return [lindex $source 1] }
        if {[lindex $source 0] ne "pin"} { return "" }
        set inst [lindex $source 1]
        if {!$through_gates || ![string match ICG* [[$inst getMaster] getName]]} {
            return "[$inst getName]/[lindex $source 2]"
        }
        set net [[$inst findITerm CLK] getNet]
    }
    return ""
}

# Each chain from its scan output back to its scan input, for chains that
# run through the level's own flops. Writes the chain report in the format
# of stepping A's and returns the longest chain.
proc eco_scan_chains {block report level} {
    set chains {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
        set source [eco_net_source [$bterm getNet]]
        if {[lindex $source 0] ne "pin" || ![string match SDF* [[[lindex $source 1] getMaster] getName]]} continue
        set last [lindex $source 1]
        set count 0
        set scan_in ""
        set flop $last
        while {$count <= 100000} {
            incr count
            set source [eco_net_source [[$flop findITerm SI] getNet]]
            if {[lindex $source 0] eq "port"} { set scan_in [lindex $source 1]; break }
            if {[lindex $source 0] ne "pin" || ![string match SDF* [[[lindex $source 1] getMaster] getName]]} {
                error "scan chains: [$bterm getName] ends on [$flop getName] without a scan input"
            }
            set flop [lindex $source 1]
        }
        lappend chains [list $index $scan_in [$bterm getName] $count [$last getName] \
            [eco_clock_source [[$last findITerm CLK] getNet] 1]]
    }
    set out [open $report w]
    set longest 0
    if {$level eq "slice"} {
        puts $out [format "%-6s %-12s %-12s %7s  %s" chain scan_in scan_out flops last]
    } else {
        puts $out [format "%-6s %-12s %5s  %s" chain clock flops last]
    }
    foreach chain [lsort -integer -index 0 $chains] {
        lassign $chain index scan_in scan_out count last clock
        if {$level eq "slice"} {
            puts $out [format "%-6d %-12s %-12s %7d  %s" $index $scan_in $scan_out $count $last]
        } else {
            puts $out [format "%-6d %-12s %5d  %s" $index $clock $count $last]
        }
        set longest [expr {max($longest, $count)}]
    }
    close $out
    return $longest
}

# A new scan flop goes into the chain right after its nearest scan flop on
# the same clock leaf, and takes that flop's clock and scan enable nets.
proc eco_stitch_new {block flops} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set stitched {}
    foreach flop $flops {
        set clock [eco_clock_source [[$flop findITerm CLK] getNet]]
        lassign [$flop getLocation] x y
        set best ""
        set best_distance 0
        foreach other [$block getInsts] {
            if {$other eq $flop || [lsearch -exact $flops $other] >= 0} continue
            if {![string match SDF* [[$other getMaster] getName]]} continue
            lassign [$other getLocation] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$best ne "" && $distance >= $best_distance} continue
            if {[eco_clock_source [[$other findITerm CLK] getNet]] ne $clock} continue
            # The neighbour's successor on the chain reads its output.
            set successor ""
            foreach iterm [[[$other findITerm QN] getNet] getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set successor $iterm }
            }
            if {$successor eq ""} continue
            set best $other
            set best_distance $distance
            set best_successor $successor
        }
        if {$best eq ""} { error "scan stitch: no scan flop on the clock of [$flop getName]" }

        set link [$best_successor getNet]
        $best_successor disconnect
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $link
        set output [[$flop findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "[$flop getName]_scan_qn"]
            [$flop findITerm QN] connect $output
        }
        $best_successor connect $output
        foreach pin {CLK SE} {
            [$flop findITerm $pin] disconnect
            [$flop findITerm $pin] connect [[$best findITerm $pin] getNet]
        }
        lappend stitched [list [$flop getName] [$best getName] [format %.2f [expr {double($best_distance) / $dbu}]]]
    }
    return $stitched
}

# =============================================================================
# Sign-off exceptions
# =============================================================================
# The frozen check of stepping B compares with stepping A's final DEF. It
# counts a removed cell against the placement and a new flop against the
# clock tree, and these are named in a file that the level's sign-off
# configuration includes. New gates change neither, and a name that
# matches no change fails the check.
proc eco_frozen_except {path added removed reason} {
    set flops [lmap inst $added {
        if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} continue
        $inst getName
    }]
    set names [lsort [concat $flops $removed]]
    set out [open $path w]
    puts $out "# Generated by the ECO stage ([file tail [info script]]), do not edit."
    puts $out "\[frozen\]"
    puts $out "except = \["
    foreach name $names {
        puts $out "  \"[string map {\\ \\\\ \" \\\"} $name]\","
    }
    puts $out "\]"
    puts $out "reason = \"[string map {\" \\\"} $reason]\""
    close $out
}
