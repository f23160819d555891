# -----------------------------------------------------------------------------
# check_liberty.tcl
# Reads every corner's timing view of one level
# -----------------------------------------------------------------------------
set cell $::env(HANDOFF_CELL)

set reference ""
foreach lib $::env(HANDOFF_LIBS) {
    set known [lmap library [get_libs -quiet *] { get_name $library }]
    read_liberty $lib
    set added [lmap library [get_libs -quiet *] { get_name $library }]
    set added [lmap name $added { expr {$name in $known ? [continue] : $name} }]
    if {[llength $added] != 1} { error "liberty: $lib did not read as one library" }
    set library_name [lindex $added 0]
    set lib_cell [get_lib_cells -quiet $library_name/$cell]
    if {![llength $lib_cell]} { error "liberty: $lib has no cell $cell" }

    # Bus ports are listed by their bits alone, as the abstract lists them.
    set names [lmap pin [get_lib_pins -quiet $library_name/$cell/*] { get_name $pin }]
    set pins [lsort [lmap name $names { expr {[lsearch -glob $names "$name\\\[*"] >= 0 ? [continue] : $name} }]]
    set arcs [llength [[lindex $lib_cell 0] timing_arc_sets]]
    if {!$arcs} { error "liberty: $cell in $lib has no timing arc" }
    puts [format "liberty %s: cell %s, %d pins, %d arcs" $library_name $cell [llength $pins] $arcs]

    if {$reference eq ""} {
        set reference $pins
    } elseif {$pins ne $reference} {
        error "liberty: the pins of $lib differ from those of [lindex $::env(HANDOFF_LIBS) 0]"
    }
}

set out [open $::env(HANDOFF_PINS) w]
puts $out [join $reference \n]
close $out
