# -----------------------------------------------------------------------------
# flat_timing.tcl
# Timing of the top with every slice copy flat
# -----------------------------------------------------------------------------
# One corner and one mode a session.

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set report   $::env(FLAT_REPORT)

source [file join [file dirname [info script]] flat_setup.tcl]

# =============================================================================
# Report
# =============================================================================
set out [open $report w]
puts $out "flat timing of cbc_top, corner $corner, mode $mode"
puts $out "top parasitics: [expr {$top_spef ne "" ? $top_spef : "none, top nets ideal"}]"
puts $out "setup worst [format %.1f [sta::worst_slack -max]] ps total [format %.1f [sta::total_negative_slack -max]] ps"
puts $out "hold  worst [format %.1f [sta::worst_slack -min]] ps total [format %.1f [sta::total_negative_slack -min]] ps"

# Port paths by interface. The budgets hold in the func mode only, where an
# interface without a timed path is an error.
puts $out "port paths by interface (worst setup and hold slack, ps)"
foreach {interface pattern} {stream stream_* lookup lookup* noc noc_* ahb ahb_*} {
    foreach {direction side} {input from output to} {
        set ports [get_ports -quiet $pattern -filter "direction == $direction"]
        if {![llength $ports]} {
            close $out
            error "flat timing: no $direction port matches $pattern"
        }
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -$side $ports -group_path_count 1]
            if {[llength $paths]} {
                lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
            } elseif {$mode eq "func"} {
                close $out
                error "flat timing: no timed $delay path $side the $interface ${direction}s"
            } else {
                lappend slacks untimed
            }
        }
        puts $out [format "  %-7s %-7s setup %8s  hold %8s" $interface ${direction}s {*}$slacks]
    }
}
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# Clock arrival over the registers of both levels
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
