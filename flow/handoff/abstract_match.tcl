# -----------------------------------------------------------------------------
# abstract_match.tcl
# Handed-off slice abstract against the top's own
# -----------------------------------------------------------------------------
# The top's database keeps the slice master that it was built on. The
# handed-off abstract, read beside it under another library name, must have
# the same outline, pins and obstructions.
read_db $::env(HANDOFF_TOP_DB)
set before [lmap lib [[ord::get_db] getLibs] { $lib getName }]
read_lef -library $::env(HANDOFF_SLICE_LEF)

set built  NULL
set handed NULL
foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster cbc_slice]
    if {$master eq "NULL"} continue
    if {[$lib getName] in $before} { set built $master } else { set handed $master }
}
if {$built eq "NULL"} { error "abstract match: the top's database holds no cbc_slice master" }
if {$handed eq "NULL"} { error "abstract match: $::env(HANDOFF_SLICE_LEF) holds no cbc_slice macro" }

proc describe {master} {
    set lines [list "size [$master getWidth] [$master getHeight]"]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend lines "pin [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend lines "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
    return [lsort $lines]
}

set built_lines  [describe $built]
set handed_lines [describe $handed]
if {$built_lines ne $handed_lines} {
    set differ 0
    foreach line $handed_lines {
        if {$line ni $built_lines} {
            if {[incr differ] <= 10} { puts "FAULT abstract match: handed-off only: $line" }
        }
    }
    foreach line $built_lines {
        if {$line ni $handed_lines} {
            if {[incr differ] <= 20} { puts "FAULT abstract match: built-on only: $line" }
        }
    }
    error "abstract match: the handed-off slice abstract is not the one the top was built on ($differ shapes differ)"
}
puts "abstract match: [llength $handed_lines] shapes equal to the top's slice master"
