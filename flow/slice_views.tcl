# -----------------------------------------------------------------------------
# slice_views.tcl
# Slice abstract, parasitics and one corner's timing view
# -----------------------------------------------------------------------------
# One corner a session (SLICE_CORNER), read with an SDC that has no port
# drivers, so that no view carries the slow clock-to-output or a driver's
# delay. The SS session also writes the abstract.
source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1
load_slice_stage $platform $nldm $corner $::env(SLICE_VIEW_DB)

set block [ord::get_db_block]
set views $out_dir/views
file mkdir $views

# -----------------------------------------------------------------------------
# Parasitics and timing view
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the corners differ in their
# libraries alone. Each corner still writes and reads its own SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/cbc_slice_$corner.spef
read_spef $views/cbc_slice_$corner.spef

report_worst_slack -max -digits 1 > $out_dir/reports/views_$corner.rpt
report_worst_slack -min -digits 1 >> $out_dir/reports/views_$corner.rpt
report_tns -max -digits 1 >> $out_dir/reports/views_$corner.rpt
report_clock_latency -digits 1 >> $out_dir/reports/views_$corner.rpt

write_timing_model -library_name cbc_slice_$corner -cell_name cbc_slice $views/cbc_slice_$corner.lib

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The M6 obstructions only keep slice routes out of the reserved bands. The
# top routes its buses there, so the abstract must not block them.
if {$corner eq "SS"} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [$box yMin] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }
    if {[llength $bands] != 2} { error "expected two reserved M6 bands, found [llength $bands]" }

    # Outside the bands the slice routes on M6 itself once it is routed, so
    # the abstract blocks M6 there between the supply straps. The straps
    # stay pins, and the top lands its M7 straps on them.
    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set bands  [lsort -integer -index 0 $bands]
    set height [[$block getDieArea] yMax]
    set width  [[$block getDieArea] xMax]
    set m6     [[[ord::get_db] getTech] findLayer M6]
    set spans  [list [list 0 [lindex $bands 0 0]] \
                     [list [lindex $bands 0 1] [lindex $bands 1 0]] \
                     [list [lindex $bands 1 1] $height]]
    foreach span $spans {
        lassign $span low high
        set from $low
        foreach strap [lsort -integer -index 0 $straps] {
            lassign $strap strap_low strap_high
            if {$strap_high <= $low || $strap_low >= $high} continue
            if {$strap_low > $from} { odb::dbObstruction_create $block $m6 0 $from $width $strap_low }
            set from [expr {max($from, $strap_high)}]
        }
        if {$from < $high} { odb::dbObstruction_create $block $m6 0 $from $width $high }
    }
    write_abstract_lef $views/cbc_slice.lef

    # No M6 rectangle of the abstract may reach into a band.
    set lef [open $views/cbc_slice.lef]
    set layer ""
    set faults 0
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
        if {$layer eq "M6" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            foreach band $bands {
                lassign $band low high
                if {$y0 * $dbu < $high && $y1 * $dbu > $low} {
                    puts "FAULT abstract: M6 shape $x0 $y0 $x1 $y1 lies in a reserved band"
                    incr faults
                }
            }
        }
    }
    close $lef
    if {$faults} { error "abstract has $faults M6 shapes in the reserved bands" }
}
