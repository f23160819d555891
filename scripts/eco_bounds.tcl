#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# eco_bounds.tcl
# Gates, flops and moves between two steppings
# -----------------------------------------------------------------------------

# =============================================================================
# Limits
# =============================================================================
set limit_gates     150
set limit_flops     10
set limit_moved_pct 1.0

# =============================================================================
# Cell classes
# =============================================================================
# Kit cells carry the library suffix, and any other master is a macro. Fill,
# tap and decap cells are physical. Every other kit cell is a gate, and flip-flops
# and latches are flops as well as gates.
proc cell_class {master} {
    if {![string match *_ASAP7_75t_* $master]} { return macro }
    if {[regexp {^(FILLER|DECAP)} $master]} { return fill }
    if {[string match TAPCELL* $master]} { return tap }
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} { return flop }
    return logic
}

# =============================================================================
# Report and verdict
# =============================================================================
set failures 0
set lines    {}
set report   ""

array set pending {}
if {[file readable signoff/pending]} {
    set handle [open signoff/pending]
    foreach row [split [read $handle] "\n"] {
        if {[regexp {^(eco_bounds_\S+)\s+(.*)$} $row -> key reason]} {
            set pending($key) $reason
        }
    }
    close $handle
}

proc say {text} {
    lappend ::lines $text
    puts $text
}

# Misses listed in signoff/pending under eco_bounds_DESIGN_ITEM stay open; a
# listed item that passes is a stale row and fails.
proc result {item ok measured {expected ""}} {
    global failures pending
    set key eco_bounds_[expr {[info exists ::design] ? "${::design}_" : ""}]$item
    set listed [info exists pending($key)]
    if {$ok && $listed} {
        set verdict FAIL
        set measured "$measured; passes but stands in signoff/pending as $key"
        incr failures
    } elseif {$ok} {
        set verdict PASS
    } elseif {$listed} {
        set verdict OPEN
        set measured "$measured; pending: $pending($key)"
    } else {
        set verdict FAIL
        incr failures
    }
    if {$expected ne ""} { set measured "$measured (limit $expected)" }
    say [format "%-4s %-8s %s" $verdict $item $measured]
}

proc finish {} {
    global failures lines report
    if {$report ne ""} {
        file mkdir [file dirname $report]
        set handle [open $report w]
        puts $handle [join $lines "\n"]
        close $handle
        puts "report: $report"
    }
    if {$failures} {
        puts "eco_bounds: $failures item(s) failed"
        exit 1
    }
    puts "eco_bounds: every item passed or is listed as open"
    exit 0
}

proc stop {text} {
    result input 0 $text
    finish
}

# =============================================================================
# Inputs
# =============================================================================
if {[llength $argv] ni {2 3}} {
    puts "usage: eco_bounds.tcl STEPPING_A.def STEPPING_B.def \[REPORT\]"
    exit 1
}
lassign $argv def_a def_b report

# Components of a DEF as name -> {master class x y orient}, with the design
# name and distance units
proc read_components {path} {
    if {![file readable $path]} { stop "cannot read $path" }
    set handle [open $path]
    set design ""
    set units ""
    set declared -1
    set statement {}
    set components [dict create]
    set inside 0
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design]} continue
            if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} continue
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} { set inside 1 }
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            set inside 2
            break
        }
        # Tokens are split on blanks, not read as a Tcl list, so that escaped
        # names keep their backslashes.
        lappend statement {*}[lsearch -all -inline -not -exact [split $line " \t"] {}]
        if {[string index [lindex $statement end] end] ne ";"} continue
        lassign $statement dash name master
        if {$dash ne "-" || [llength $statement] < 4} {
            close $handle
            stop "unparsed component in $path: [lrange $statement 0 6]"
        }
        if {![info exists ::class_of($master)]} { set ::class_of($master) [cell_class $master] }
        set at [lsearch -regexp $statement {^(PLACED|FIXED|COVER)$}]
        if {$at >= 0} {
            lassign [lrange $statement $at+1 $at+5] open x y close orient
            if {$open ne "(" || $close ne ")" || ![string is integer -strict $x] || ![string is integer -strict $y]} {
                close $handle
                stop "unparsed placement of $name in $path"
            }
            dict set components $name [list $master $::class_of($master) $x $y $orient]
        } else {
            dict set components $name [list $master $::class_of($master) {} {} {}]
        }
        set statement {}
    }
    close $handle
    if {$declared < 0} { stop "$path has no COMPONENTS section" }
    if {$inside != 2} { stop "$path ends inside its COMPONENTS section" }
    if {[dict size $components] != $declared} {
        stop "$path declares $declared components and holds [dict size $components]"
    }
    list $design $units $components
}

lassign [read_components $def_a] design_a units_a stepping_a
lassign [read_components $def_b] design_b units_b stepping_b
if {$design_a ne $design_b} { stop "stepping A is $design_a and stepping B is $design_b" }
if {$units_a ne $units_b} { stop "stepping A has $units_a and stepping B $units_b units a micron" }
set design $design_a
say "design $design"
say "stepping A: $def_a, [dict size $stepping_a] components"
say "stepping B: $def_b, [dict size $stepping_b] components"
say "a gate is any kit cell but fill, tap and decap cells, buffers and inverters included"
say "flops are flip-flops and latches, and count as gates too"
say "an instance of A is moved when B places it elsewhere, turns it or removes it"

# =============================================================================
# Compare
# =============================================================================
array set added   {logic 0 flop 0 fill 0 tap 0 macro 0}
array set removed {logic 0 flop 0 fill 0 tap 0 macro 0}
array set moved   {logic 0 flop 0 tap 0 macro 0}
set resized 0
set base 0
set added_masters {}
set moved_names {}
# The loops run in a proc because at global level Tcl takes several times as
# long over the 700,000 components of a filled top.
proc compare {stepping_a stepping_b} {
    global added removed moved resized base added_masters moved_names
    dict for {name entry} $stepping_b {
        if {![dict exists $stepping_a $name]} {
            set class [lindex $entry 1]
            incr added($class)
            if {$class in {logic flop}} { dict incr added_masters [lindex $entry 0] }
        }
    }
    dict for {name entry} $stepping_a {
        lassign $entry master class x y orient
        if {$class eq "fill"} {
            if {![dict exists $stepping_b $name]} { incr removed(fill) }
            continue
        }
        incr base
        if {![dict exists $stepping_b $name]} {
            incr removed($class)
            incr moved($class)
            lappend moved_names "$name removed"
            continue
        }
        lassign [dict get $stepping_b $name] new_master - new_x new_y new_orient
        if {$new_master ne $master} { incr resized }
        if {$new_x ne $x || $new_y ne $y || $new_orient ne $orient} {
            incr moved($class)
            lappend moved_names "$name ($x $y $orient to $new_x $new_y $new_orient)"
        }
    }
}
compare $stepping_a $stepping_b

# =============================================================================
# Results
# =============================================================================
set gates [expr {$added(logic) + $added(flop)}]
set flops $added(flop)
set moves [expr {$moved(logic) + $moved(flop) + $moved(tap) + $moved(macro)}]
set moved_pct [expr {$base ? 100.0 * $moves / $base : 0.0}]

say ""
say [format "%-8s %8s %8s %8s" class added removed moved]
foreach class {logic flop tap macro fill} {
    say [format "%-8s %8d %8d %8s" $class $added($class) $removed($class) \
        [expr {$class eq "fill" ? "-" : $moved($class)}]]
}
say "resized in place: $resized"
say "fill and decap cells are not counted as moved, since an ECO may take them out for room"
say ""
if {[dict size $added_masters]} {
    say "gates added by cell:"
    foreach {master count} [lsort -integer -decreasing -stride 2 -index 1 $added_masters] {
        say [format "  %5d  %s" $count $master]
    }
}
if {[llength $moved_names]} {
    say "moved, first [expr {min(20, [llength $moved_names])}] of [llength $moved_names]:"
    foreach entry [lrange $moved_names 0 19] { say "  $entry" }
}
say ""

result gates [expr {$gates <= $limit_gates}] "$gates added" $limit_gates
result flops [expr {$flops <= $limit_flops}] "$flops added" $limit_flops
result moved [expr {$moved_pct <= $limit_moved_pct}] \
    [format "%d of %d instances of stepping A (%.2f%%)" $moves $base $moved_pct] \
    [format "%.0f%% of stepping A's instances" $limit_moved_pct]

finish
