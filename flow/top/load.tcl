# -----------------------------------------------------------------------------
# load.tcl
# Reads views, design and constraints for a top stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set out_dir      $::env(TOP_OUT)
file mkdir $out_dir

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}

if {[info exists ::env(TOP_IN_DB)]} {
    read_db $::env(TOP_IN_DB)
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design cbc_top
}

read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

proc save_stage {name} {
    global out_dir
    write_db  $out_dir/$name.odb
    write_def $out_dir/$name.def
}

proc find_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}

# Reserved M6 bands of a slice copy as {x0 y0 x1 y1} in die coordinates: the
# parts of the slice that its M6 obstructions leave free, less the gaps over
# its supply straps, which are under a micron.
proc band_boxes {inst} {
    global band_min_height
    set least  [expr {round($band_min_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set box    [$inst getBBox]
    set master [$inst getMaster]
    set flip   [expr {[$inst getOrient] in {MX R180}}]
    set taken {}
    foreach obstruction [$master getObstructions] {
        if {[[$obstruction getTechLayer] getName] ne "M6"} continue
        lappend taken [list [$obstruction yMin] [$obstruction yMax]]
    }
    lappend taken [list [$master getHeight] [$master getHeight]]
    set bands {}
    set reach 0
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span low high
        if {$low - $reach >= $least} {
            set y0 [expr {$flip ? [$master getHeight] - $low : $reach}]
            set y1 [expr {$flip ? [$master getHeight] - $reach : $low}]
            lappend bands [list [$box xMin] [expr {[$box yMin] + $y0}] [$box xMax] [expr {[$box yMin] + $y1}]]
        }
        set reach [expr {max($reach, $high)}]
    }
    return $bands
}
