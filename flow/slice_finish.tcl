# -----------------------------------------------------------------------------
# slice_finish.tcl
# Slice filler, layout checks and final database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1
load_slice_stage $platform $nldm $corner $out_dir/5_2_route.odb

set block [ord::get_db_block]
set faults {}

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------
# Plain fillers only, in both Vt flavours so that a gap beside an SLVT cell
# keeps its implant. They carry nothing but the rails and cannot break
# spacing to the routed wires, as decap cells can.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Every tap of the floorplan must still stand where it was placed.
proc tap_places {lines} {
    set places {}
    foreach line $lines {
        if {[regexp {^\s*-\s+(\S+)\s+TAPCELL_\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x y]} {
            dict set places $name [list $x $y]
        }
    }
    return $places
}
set in [open $out_dir/2_1_floorplan.def]
set planned [tap_places [split [read $in] \n]]
close $in
set missing 0
dict for {name place} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $place} { incr missing }
}
if {$missing} {
    lappend faults "taps: $missing of [dict size $planned] floorplan taps are missing or moved"
}

# -----------------------------------------------------------------------------
# Antennas and supplies
# -----------------------------------------------------------------------------
set antennas [check_antennas -report_file $out_dir/reports/antenna.rpt]
if {$antennas != 0} {
    lappend faults "antenna: $antennas violations"
}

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

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_slice_stage $out_dir/reports/finish.rpt
set out [open $out_dir/reports/finish.rpt a]
puts $out "taps [dict size $planned] in place, antenna violations $antennas"
close $out

if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    error "slice finish: [llength $faults] faults"
}

save_slice_stage $out_dir 6_final
