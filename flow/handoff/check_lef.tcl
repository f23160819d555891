# -----------------------------------------------------------------------------
# check_lef.tcl
# Reads a hand-off abstract and lists its pins
# -----------------------------------------------------------------------------
set cell $::env(HANDOFF_CELL)

read_lef -tech $::env(HANDOFF_TECH_LEF)
read_lef -library $::env(HANDOFF_LEF)

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} { error "abstract: no macro $cell in $::env(HANDOFF_LEF)" }
if {[$master getType] ne "BLOCK"} { error "abstract: $cell is of class [$master getType], not BLOCK" }

set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {![llength [$mterm getMPins]]} { error "abstract: pin [$mterm getName] has no shape" }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend signals [$mterm getName]
    }
}
if {[lsort $supplies] ne {VDD VSS}} { error "abstract: supply pins are '$supplies', not VDD and VSS" }

set obstructed {}
foreach obstruction [$master getObstructions] {
    dict incr obstructed [[$obstruction getTechLayer] getName]
}

set out [open $::env(HANDOFF_PINS) w]
puts $out [join [lsort $signals] \n]
close $out
puts [format "abstract %s: %.3f x %.3f um, %d signal pins, obstructions on %s" $cell \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
    [llength $signals] [join [dict keys $obstructed] { }]]
