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

# Scan ports leave through the channel between the south slices, next to the
# slice scan pins at the die centre.
set_io_pin_constraint -pin_names [port_names scan_* test_mode] \
    -region [format "bottom:%.3f-%.3f" [expr {$channel_low + 0.5}] [expr {$channel_high - 0.5}]]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers

save_stage 2_pins
