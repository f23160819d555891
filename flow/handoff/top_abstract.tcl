# -----------------------------------------------------------------------------
# top_abstract.tcl
# Top abstract for the chip floorplan
# -----------------------------------------------------------------------------
set out_dir $::env(HANDOFF_OUT)
set log_dir $::env(HANDOFF_LOGS)
read_db $::env(HANDOFF_DB)

# =============================================================================
# Writer's abstract
# =============================================================================
# The chip's wires meet the ports at the die edge, so the abstract keeps the
# drawn shapes within a micron of the edge and closes M1 to M7 inside it.
set edge_detail 1.0
set work_lef $log_dir/cbc_top_writer.lef
write_abstract_lef -edge_detail $edge_detail $work_lef

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
set edge   [expr {round($edge_detail * $dbu)}]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# =============================================================================
# Grid layers
# =============================================================================
# The writer leaves M8 and M9 open between the supply straps. M8 carries only
# the grid, so it is closed over the die, and M9 is closed round the strap pins.
set pin_shapes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pin_shapes [[$box getTechLayer] getName] \
                [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![dict exists $pin_shapes M9]} { error "abstract: no supply pin on M9" }
set whole_die [odb::newSetFromRect 0 0 $width $height]
set rects(M8) [list [list 0 0 $width $height]]
set rects(M9) [lmap box [odb::getRectangles [odb::subtractSet $whole_die [odb::orSets [dict get $pin_shapes M9]]]] {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]

set in [open $work_lef]
set lines [split [read $in] \n]
close $in
set obs_start [lsearch -exact $lines "  OBS"]
set obs_end   [lsearch -exact $lines "END cbc_top"]
if {$obs_start < 0 || $obs_end < $obs_start} { error "abstract: no obstruction section in the writer's LEF" }

set kept {}
set layer ""
foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 2}]] {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {![info exists rects($layer)]} { lappend kept $line }
}
set out [open $out_dir/cbc_top.lef w]
puts $out [join [lrange $lines 0 $obs_start] \n]
puts $out [join $kept \n]
foreach layer {M8 M9} {
    puts $out "    LAYER $layer ;"
    foreach rect $rects($layer) {
        puts $out "     RECT  [join [lmap value $rect { um $value }] { }] ;"
    }
}
puts -nonewline $out [join [lrange $lines [expr {$obs_end - 1}] end] \n]
close $out


# =============================================================================
# Read back
# =============================================================================
# M1 to M8 must be closed inside the edge band, and M9 everywhere but on
# its pins.
set covered $pin_shapes
set lef [open $out_dir/cbc_top.lef]
set layer ""
set in_obs 0
while {[gets $lef line] >= 0} {
    if {$line eq "  OBS"} { set in_obs 1 }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {!$in_obs || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} continue
    dict lappend covered $layer [odb::newSetFromRect {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
}
close $lef

set inside [odb::newSetFromRect $edge $edge [expr {$width - $edge}] [expr {$height - $edge}]]
set faults 0
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set open [expr {$layer eq "M9" ? $whole_die : $inside}]
    if {[dict exists $covered $layer]} {
        set open [odb::subtractSet $open [odb::orSets [dict get $covered $layer]]]
    }
    foreach box [odb::getRectangles $open] {
        puts "FAULT abstract: $layer is open from [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]]"
        incr faults
    }
}
if {$faults} { error "abstract has $faults faults" }
