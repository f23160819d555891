# -----------------------------------------------------------------------------
# hold_spread.tcl
# Flow hold slack on sign-off's worst hold paths
# -----------------------------------------------------------------------------
# HOLD_SIGNOFF names a sign-off output folder whose timing/MODE/CORNER/hold.rpt
# list the worst hold paths, and SIGNOFF_MODE the mode to read. Each path is
# timed again here on the final database with the flow's own extraction and
# two-corner session, and the spread is the flow's slack less sign-off's.

set ::clock_tree_built 1
set ::env(TOP_IN_DB) $::env(TOP_OUT)/final.odb
source [file join [file dirname [info script]] stage.tcl]
source $::env(EXTRACT_HOOK)
extract_routed $platform_dir/rcx_patterns.rules

set mode    $::env(SIGNOFF_MODE)
set report  $::env(HOLD_REPORT)
set out     [open $report w]
puts $out [format "%-5s %-3s %9s %9s %9s  %s" mode corner signoff flow spread endpoint]

# A port, or else a register or macro by its instance name
proc endpoint_object {name} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { return $port }
    set cell [get_cells -quiet $name]
    if {![llength $cell]} { error "hold_spread: no port or instance $name" }
    return $cell
}

set spreads {}
foreach corner {SS FF} {
    set file [file join $::env(HOLD_SIGNOFF) timing $mode $corner hold.rpt]
    if {![file readable $file]} { error "hold_spread: no report $file" }
    set in [open $file]
    set text [read $in]
    close $in

    # Start, end and slack of each path, in the order of the report
    set paths [regexp -all -inline -line {^(Startpoint|Endpoint): (\S+)|^\s+(-?[0-9.]+)\s+slack} $text]
    set start ""
    set end   ""
    set count 0
    foreach {whole kind name slack} $paths {
        if {$kind eq "Startpoint"} { set start $name; continue }
        if {$kind eq "Endpoint"}   { set end $name; continue }
        if {$start eq "" || $end eq ""} continue
        set from [endpoint_object [string map {[ \\[ ] \\]} $start]]
        set to   [endpoint_object [string map {[ \\[ ] \\]} $end]]
        set path [find_timing_paths -path_delay min -from $from -to $to -corner $corner]
        if {![llength $path]} { error "hold_spread: no path from $start to $end at $corner" }
        set flow   [get_property [lindex $path 0] slack]
        set signed [expr {$slack * 1000.0}]
        lappend spreads [expr {$flow - $signed}]
        puts $out [format "%-5s %-3s %9.1f %9.1f %9.1f  %s" $mode $corner $signed $flow [expr {$flow - $signed}] $end]
        set start ""
        set end   ""
        incr count
    }
    if {!$count} { error "hold_spread: no path read from $file" }
}

set worst [tcl::mathfunc::max {*}$spreads]
set mean  [expr {[tcl::mathop::+ {*}$spreads] / [llength $spreads]}]
puts $out [format "paths %d  mean spread %.1f ps  largest %.1f ps" [llength $spreads] $mean $worst]
close $out
puts [format "hold spread: %d paths, mean %.1f ps, largest %.1f ps (%s)" [llength $spreads] $mean $worst $report]
