# -----------------------------------------------------------------------------
# finish.tcl
# Top filler, layout checks and final database
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
set ::env(TOP_IN_DB) $::env(TOP_OUT)/6_3_eco.odb
source [file join [file dirname [info script]] stage.tcl]

set block [ord::get_db_block]
set faults {}

# =============================================================================
# Filler
# =============================================================================
# Plain fillers only, in every Vt flavour so that a gap keeps the implant of
# its neighbours. Decap cells could break spacing to the routed wires.
filler_placement $filler_cells
global_connect

if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# =============================================================================
# Taps
# =============================================================================
# Every tap of the floorplan must still stand where it was placed.
set in [open $out_dir/1_floorplan.def]
set planned {}
foreach line [split [read $in] \n] {
    if {[regexp {^\s*-\s+(\S+)\s+TAPCELL_\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x y]} {
        dict set planned $name [list $x $y]
    }
}
close $in
set missing 0
dict for {name place} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $place} { incr missing }
}
if {$missing} {
    lappend faults "taps: $missing of [dict size $planned] floorplan taps are missing or moved"
}

# =============================================================================
# Supplies
# =============================================================================
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out_dir/reports/power_grid_$net.rpt} message]} {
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

set antennas [check_antennas -report_file $out_dir/reports/antenna.rpt]
if {$antennas != 0} {
    lappend faults "antenna: $antennas violations"
}

# =============================================================================
# Final database
# =============================================================================
# Written before extraction, which drops the router's patches.
save_stage final

# =============================================================================
# Reserved M6 bands
# =============================================================================
# The bands are the parts of each slice that its M6 obstructions leave free,
# less the gaps over its supply straps. The payload buses and the crossing
# groups, both kept from buffering at placement, use them, and other top
# nets may take their free tracks.
set bands {}
foreach inst [find_macros $slice_master] {
    lappend bands {*}[band_boxes $inst]
}

set intruders {}
set in [open $out_dir/final.def]
set in_nets 0
set net ""
while {[gets $in line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name }
    if {![regexp {M6 \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) } $line -> x0 y0 x1 y1]} continue
    if {$x1 eq "*"} { set x1 $x0 }
    if {$y1 eq "*"} { set y1 $y0 }
    foreach band $bands {
        lassign $band bx0 by0 bx1 by1
        if {min($x0, $x1) < $bx1 && max($x0, $x1) > $bx0 && min($y0, $y1) < $by1 && max($y0, $y1) > $by0} {
            dict set intruders $net 1
        }
    }
}
close $in
set payload 0
set others {}
foreach name [dict keys $intruders] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && [$net isDoNotTouch]} { incr payload } else { lappend others $name }
}

# =============================================================================
# Report
# =============================================================================
source $::env(EXTRACT_HOOK)
extract_routed $platform_dir/rcx_patterns.rules
report_stage final
report_clock_arrivals $out_dir/reports/final.rpt
set out [open $out_dir/reports/final.rpt a]
puts $out "taps [dict size $planned] in place, antenna violations $antennas"
puts $out "M6 bands: $payload payload and crossing nets, [llength $others] other nets"
foreach name [lrange $others 0 19] { puts $out "  band net $name" }
close $out

if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    set out [open $out_dir/reports/final.rpt a]
    foreach fault $faults { puts $out "FAULT $fault" }
    close $out
    if {$stop_on_faults} { error "top finish: [llength $faults] faults" }
}
