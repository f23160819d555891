# -----------------------------------------------------------------------------
# stage.tcl
# Two-corner load and reports for the top back end
# -----------------------------------------------------------------------------

# =============================================================================
# Timing views
# =============================================================================
# Every stage behind placement times setup at SS and hold at SS and FF in one
# session. The make fragment names the SS views, and each has an FF twin of
# the same name but for the corner. The SRAM view is typical only and serves
# both corners.
set stage_corners {SS FF}
set stage_libs    $::env(TOP_LIBS)
define_corners {*}$stage_corners
foreach corner $stage_corners {
    foreach lib $stage_libs {
        read_liberty -corner $corner [string map [list _SS_ _${corner}_ _SS.lib _${corner}.lib] $lib]
    }
}

# The views are read here, so the common load reads none.
set ::env(TOP_LIBS) {}

source [file join [file dirname [info script]] load.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer

# The band runs of the crossing groups, from the channel repeaters to the
# far ends, keep to the band layers in every stage that routes, so that none
# of them takes the spine, which has no M6 for the router (see
# global_route.tcl). The short legs from the spine to the channel are left
# free, so that the router can share them between the spine and the bands.
source $::env(ROUTE_HOOK)
set band_runs [get_nets -quiet band_*_run_band*]
if {[llength $band_runs]} {
    keep_net_layers $band_runs $band_run_layers
}

# =============================================================================
# Port nets
# =============================================================================
# Repairs are run with the signal port nets kept, because a setup repair
# otherwise moves a critical load in front of a port buffer and leaves the
# port without one. The flag is cleared again before the stage is saved.
proc keep_port_nets {keep} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch $keep
    }
}

# =============================================================================
# Stage report
# =============================================================================
# Setup and hold by corner, clock spread and limits, then the top's own cells
# by Vt, without taps, fillers and macros.
proc report_stage {name} {
    global out_dir
    file mkdir $out_dir/reports
    set report $out_dir/reports/$name.rpt
    set out [open $report w]
    foreach scene [sta::scenes] {
        foreach side {max min} {
            set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set tns   [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts $out [format "%-3s %-5s worst %8.1f ps  total %10.1f ps" [$scene name] \
                [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns]
        }
    }
    close $out

    report_clock_skew -setup -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set counts {L 0 R 0 SL 0 other 0}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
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

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 >> $report
}

# =============================================================================
# Clock arrivals
# =============================================================================
# Late rising arrival at every sink of each clock and corner, by kind of sink.
# A slice pin also gets the insertion delay of the slice view at its slew, so
# that it compares with the top's registers.
proc view_insertion {corner slew} {
    global stage_libs slice_master
    set view [lsearch -inline -glob [string map [list _SS.lib _${corner}.lib] $stage_libs] *${slice_master}_*.lib]
    set in [open $view]
    set text [read $in]
    close $in
    set at [string first "timing_type : max_clock_tree_path" $text]
    regexp {cell_rise\((\w+)\)[^"]*"([^"]+)"} [string range $text $at end] -> template values
    set pattern [format {lu_table_template\(%s\)[^)]*?index_1\("([^"]+)"\)} $template]
    regexp $pattern $text -> index
    set slews  [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
    set x0 [lindex $slews [expr {$i - 1}]]
    set x1 [lindex $slews $i]
    set y0 [lindex $delays [expr {$i - 1}]]
    set y1 [lindex $delays $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc late_arrival {pin scene clock} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return $late
}

proc report_clock_arrivals {report} {
    global slice_master sram_master
    set out [open $report a]
    puts $out [format "%-9s %-6s %-12s %6s %8s %8s %8s %8s" clock corner sinks count min mean max spread]
    foreach clock [all_clocks] {
        foreach scene [sta::scenes] {
            set groups {registers {} gates {} srams {} slices {}}
            foreach pin [all_registers -clock $clock -clock_pins] {
                if {[get_property [$pin instance] is_macro]} continue
                set time [late_arrival $pin $scene $clock]
                if {$time ne ""} { dict lappend groups registers $time }
            }
            foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == CLK"] {
                set time [late_arrival $pin $scene $clock]
                if {$time ne ""} { dict lappend groups gates $time }
            }
            foreach inst [find_macros $sram_master] {
                set time [late_arrival [get_pins [$inst getName]/clk] $scene $clock]
                if {$time ne ""} { dict lappend groups srams $time }
            }
            foreach inst [find_macros $slice_master] {
                set pin [get_pins [$inst getName]/core_clk]
                set time [late_arrival $pin $scene $clock]
                if {$time eq ""} continue
                dict lappend groups slices [expr {$time + [view_insertion [$scene name] [get_property $pin slew_max_rise]]}]
            }
            dict for {kind times} $groups {
                if {![llength $times]} continue
                set low  [tcl::mathfunc::min {*}$times]
                set high [tcl::mathfunc::max {*}$times]
                puts $out [format "%-9s %-6s %-12s %6d %8.1f %8.1f %8.1f %8.1f" [get_name $clock] [$scene name] \
                    $kind [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high \
                    [expr {$high - $low}]]
            }
        }
    }
    puts $out "Slice sinks are the pin arrival plus the insertion of the slice view."
    close $out
}
