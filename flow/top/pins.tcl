# -----------------------------------------------------------------------------
# pins.tcl
# Top port placement by interface and die edge
# -----------------------------------------------------------------------------

set ::env(TOP_IN_DB) $::env(TOP_OUT)/1_floorplan.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_names {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {![llength $names]} {
        error "pins: no port matches $args"
    }
    return $names
}

proc macro_box {master} {
    set boxes {}
    foreach inst [find_macros $master] {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# =============================================================================
# Spine and channel from the placed slices
# =============================================================================
set slice_boxes [macro_box $slice_master]
set lower_tops  {}
set upper_bots  {}
set left_rights {}
set right_lefts {}
set middle_x [expr {$die_width * $dbu / 2}]
set middle_y [expr {$die_height * $dbu / 2}]
foreach box $slice_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $middle_y} { lappend lower_tops $y1 } else { lappend upper_bots $y0 }
    if {$x1 <= $middle_x} { lappend left_rights $x1 } else { lappend right_lefts $x0 }
}
set spine_low   [expr {double([tcl::mathfunc::max {*}$lower_tops]) / $dbu}]
set spine_high  [expr {double([tcl::mathfunc::min {*}$upper_bots]) / $dbu}]
set channel_low [expr {double([tcl::mathfunc::max {*}$left_rights]) / $dbu}]
set channel_high [expr {double([tcl::mathfunc::min {*}$right_lefts]) / $dbu}]
set west_end    [expr {double([tcl::mathfunc::min {*}[lmap box $slice_boxes {lindex $box 0}]]) / $dbu}]
set spine_centre [expr {($spine_low + $spine_high) / 2}]

# =============================================================================
# Clock at the spine
# =============================================================================
place_pin -pin_name core_clk -layer $clock_pin_layer -location [list 0 $spine_centre] \
    -force_to_die_boundary

# =============================================================================
# West edge
# =============================================================================
# Lookup ports and the core reset sit around the spine, where their wires turn
# east towards the router. Install data leaves the ingress SRAMs northwards and
# read data arrives from the south, so the streams take those halves.
set lookup_low  [expr {$spine_centre - $lookup_span / 2}]
set lookup_high [expr {$spine_centre + $lookup_span / 2}]

set_io_pin_constraint -pin_names [port_names lookup* core_rst_n] \
    -region [format "left:%.3f-%.3f" $lookup_low $lookup_high]
set_io_pin_constraint -pin_names [port_names stream_in_*] \
    -region [format "left:%.3f-%.3f" [expr {$lookup_high + 1}] [expr {$die_height - 1}]]
set_io_pin_constraint -pin_names [port_names stream_out_*] \
    -region [format "left:%.3f-%.3f" 1 [expr {$lookup_low - 1}]]

# =============================================================================
# East, north and south edges
# =============================================================================
set_io_pin_constraint -pin_names [port_names noc_*] \
    -region [format "right:%.3f-%.3f" 1 [expr {$die_height - 1}]]

# The register block lies in the north of the west end.
set_io_pin_constraint -pin_names [port_names ahb_* fab_clk fab_rst_n] \
    -region [format "top:%.3f-%.3f" 1 [expr {$west_end - 1}]]

# =============================================================================
# Slice chain ports
# =============================================================================
# The ports of a slice's own chains stand on the south edge below its
# column, level with its scan pins, and reach them on M7 across the south
# slice and the spine. Left in the channel they put 72 wires along the
# spine to the mid-edge scan pins. Each port takes the M7 track nearest its
# pin that keeps the edge pin margin from the other ports and from the M7
# supply straps.
set m7        [[[ord::get_db] getTech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_step   [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set strap_pair [expr {round((2 * $m7_width + $m7_spacing) * $dbu)}]
set strap_keep [expr {round($pin_strap_margin * $dbu)}]
proc near_strap {x} {
    global dbu m7_offset m7_pitch strap_pair strap_keep
    set pitch [expr {round($m7_pitch * $dbu)}]
    set left  [expr {round($m7_offset * $dbu) + (($x - round($m7_offset * $dbu)) / $pitch) * $pitch}]
    expr {($x > $left - $strap_keep && $x < $left + $strap_pair + $strap_keep)
          || $x > $left + $pitch - $strap_keep}
}

set chain_ports {}
set taken {}
foreach inst [find_macros $slice_master] {
    set box   [$inst getBBox]
    set y     0.0
    set pins  {}
    foreach iterm [$inst getITerms] {
        if {![string match scan_in* [[$iterm getMTerm] getName]] &&
            ![string match scan_out* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1} continue
        lappend pins [list [[$iterm getBBox] xMin] [[lindex [$net getBTerms] 0] getName]]
    }
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x name
        set index [lsearch -sorted -integer -bisect $m7_tracks $x]
        set index [expr {max(0, $index)}]
        while {[near_strap [lindex $m7_tracks $index]] ||
               [llength [lmap used $taken {expr {abs($used - [lindex $m7_tracks $index]) < $strap_keep ? 1 : [continue]}}]]} {
            incr index
        }
        set track [lindex $m7_tracks $index]
        lappend taken $track
        place_pin -pin_name $name -layer M7 -location [list [expr {double($track) / $dbu}] $y] -force_to_die_boundary
        lappend chain_ports $name
    }
}
puts "pins: [llength $chain_ports] slice chain ports on the south edge below their slices"

# The top's own chains, scan enable and test mode leave through the channel
# between the south slices.
set channel_ports [lmap name [port_names scan_* test_mode] {
    expr {$name in $chain_ports ? [continue] : $name}
}]
set_io_pin_constraint -pin_names $channel_ports \
    -region [format "bottom:%.3f-%.3f" [expr {$channel_low + 0.5}] [expr {$channel_high - 0.5}]]

# =============================================================================
# Supply straps at the edges
# =============================================================================
# The grid comes after the pins, and its M6 straps reach the west and east
# edges and its M5 and M7 straps the north and south edges. A pin beside a
# strap end broke end-of-line rules with it (run top_route_011), so the
# stretches of edge in front of every strap pair are closed to pins.
proc strap_stretches {edge length offset width spacing pitch} {
    global pin_strap_margin
    set stretches {}
    for {set start $offset} {$start < $length} {set start [expr {$start + $pitch}]} {
        set low  [expr {max(0.0, $start - $pin_strap_margin)}]
        set high [expr {min($length, $start + 2 * $width + $spacing + $pin_strap_margin)}]
        lappend stretches -exclude [format "%s:%.3f-%.3f" $edge $low $high]
    }
    return $stretches
}
set excluded {}
foreach edge {left right} {
    lappend excluded {*}[strap_stretches $edge $die_height $m6_offset $m6_width $m6_spacing $m6_pitch]
}
foreach edge {top bottom} {
    lappend excluded {*}[strap_stretches $edge $die_width $m5_offset $m5_width $m5_spacing $m5_pitch]
    lappend excluded {*}[strap_stretches $edge $die_width $m7_offset $m7_width $m7_spacing $m7_pitch]
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers {*}$excluded

save_stage 2_pins
