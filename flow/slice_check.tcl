# -----------------------------------------------------------------------------
# slice_check.tcl
# Constraint, macro and supply checks of a slice stage
# -----------------------------------------------------------------------------
# SLICE_CHECK_DB names the stage database. The mode comes to the SDC through
# SIGNOFF_MODE, one mode a session. Names that match nothing are found in
# the log by the make fragment, since the timer only warns of them.
source [file join [file dirname [info script]] slice_setup.tcl]
load_slice_stage $platform $nldm $corner $::env(SLICE_CHECK_DB)

set block [ord::get_db_block]
set mode  [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set faults {}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set setup_report $out_dir/reports/check_setup_$mode.rpt
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
    lappend faults "constraints: check_setup reports gaps in $mode mode, see $setup_report"
}

# Slack of this mode, for the run records
estimate_parasitics -placement
set timing_report $out_dir/reports/timing_[file rootname [file tail $::env(SLICE_CHECK_DB)]]_$mode.rpt
report_worst_slack -max -digits 1 > $timing_report
report_tns -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $timing_report

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set die   [$block getDieArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name: status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "macro $name: outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend faults "macro $name: origin off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            lappend faults "macro $name: overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 6} {
    lappend faults "macros: [llength $boxes] placed, 6 expected"
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
        }
    }
}
# Before legalization the cells do not sit on the rails yet, so only the
# grid itself and the macros are checked then.
set grid_options {}
if {[info exists ::env(SLICE_CHECK_UNLEGALIZED)] && $::env(SLICE_CHECK_UNLEGALIZED) eq "1"} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options -error_file $out_dir/reports/power_grid_$net.rpt} message]} {
        lappend faults "supply: $net grid is not connected ($message)"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    error "slice check failed in $mode mode: [llength $faults] faults"
}
puts "slice check passed in $mode mode"
