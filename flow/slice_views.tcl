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
# ECO 1 provision
# -----------------------------------------------------------------------------
# ECO 1 puts a best-fit class search into the head-update cycle. The search
# reads the class empty flags and the asked class, and its endpoints (pop
# class, popped frame, allocator state and link bank inputs) and the class
# registers updated in that cycle must keep 150 ps of setup slack at SS.
if {$corner eq "SS"} {
    set eco_margin   150.0
    set search_from  [get_cells {u_frame_alloc.gen_class*occupied* u_frame_alloc.asked_class*}]
    set search_to    [concat \
        [get_pins -of_objects [get_cells {u_frame_alloc.pop_class* u_frame_alloc.pop_frame* u_frame_alloc.alloc_state*}] \
            -filter "direction == input"] \
        [get_pins -of_objects [get_cells {u_frame_alloc.u_link_bank*.u_macro}] -filter "direction == input"]]
    set class_update [get_cells {u_frame_alloc.gen_class*head_frame* u_frame_alloc.gen_class*count* \
                                 u_frame_alloc.gen_class*occupied*}]

    set report [open $out_dir/reports/eco1_provision.rpt w]
    set short {}
    foreach {name paths} [list \
        class_search [find_timing_paths -path_delay max -from $search_from -to $search_to -group_path_count 1] \
        class_update [find_timing_paths -path_delay max -to $class_update -group_path_count 1]] {
        if {![llength $paths]} { error "ECO 1 provision: no timed path for $name" }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        puts $report [format "%-24s %8.1f ps  %s" $name $slack [get_full_name [get_property $path endpoint]]]
        if {$slack < $eco_margin} { lappend short $name }
    }
    close $report
    if {[llength $short]} {
        error "ECO 1 provision: [join $short {, }] under $eco_margin ps of setup slack at SS"
    }
}

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The top crosses a slice only on M7 and in the two reserved M6 bands. The
# abstract therefore obstructs M1 to M5 over the whole slice and M6 outside
# the bands, and leaves the pins and their way in from the south edge open.
# The writer gives the pins, and its obstructions on M1 to M6 are replaced
# by these.
if {$corner eq "SS"} {
    set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [$die xMax]
    set height [$die yMax]
    set metals {M1 M2 M3 M4 M5 M6}
    proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

    # Reserved bands, from the floorplan's M6 routing obstructions
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6"} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    if {[llength $bands] != 2} { error "expected two reserved M6 bands, found [llength $bands]" }
    set bands [lsort -integer -index 0 $bands]

    # M1 to M5 are closed over the die, and so is M6 outside the bands,
    # between the M6 supply straps. The straps stay pins, and the top lands
    # its M7 straps on them.
    foreach layer $metals { set rects($layer) {} }
    foreach layer {M1 M2 M3 M4} { lappend rects($layer) [list 0 0 $width $height] }

    set straps {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set spans [list [list 0 [lindex $bands 0 0]] \
                    [list [lindex $bands 0 1] [lindex $bands 1 0]] \
                    [list [lindex $bands 1 1] $height]]
    foreach span $spans {
        lassign $span low high
        set from $low
        foreach strap [lsort -integer -index 0 $straps] {
            lassign $strap strap_low strap_high
            if {$strap_high <= $low || $strap_low >= $high} continue
            if {$strap_low > $from} { lappend rects(M6) [list 0 $from $width $strap_low] }
            set from [expr {max($from, $strap_high)}]
        }
        if {$from < $high} { lappend rects(M6) [list 0 $from $width $high] }
    }

    # M5 is cut back round each signal pin by the 72 nm that wide M5 needs
    # from a minimum-width wire, up from the south edge, so that the top's
    # wire can come in on the pin's track and end anywhere on the pin.
    # Cut-backs that meet are merged.
    set wide_space [expr {round(0.072 * $dbu)}]
    set cutbacks {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] != 0} {
                    error "abstract: pin [$bterm getName] is not on M5 at the south edge"
                }
                lappend cutbacks [list [expr {[$box xMin] - $wide_space}] [expr {[$box xMax] + $wide_space}] \
                    [expr {[$box yMax] + $wide_space}]]
            }
        }
    }
    set merged {}
    foreach cutback [lsort -integer -index 0 $cutbacks] {
        lassign $cutback x0 x1 top
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lassign [lindex $merged end] last_x0 last_x1 last_top
            lset merged end [list $last_x0 [expr {max($last_x1, $x1)}] [expr {max($last_top, $top)}]]
        } else {
            lappend merged $cutback
        }
    }
    set cut_top [tcl::mathfunc::max {*}[lmap cutback $merged { lindex $cutback 2 }]]
    lappend rects(M5) [list 0 $cut_top $width $height]
    set from 0
    foreach cutback $merged {
        lassign $cutback x0 x1 top
        if {$x0 > $from} { lappend rects(M5) [list $from 0 $x0 $cut_top] }
        if {$top < $cut_top} { lappend rects(M5) [list $x0 $top $x1 $cut_top] }
        set from $x1
    }
    if {$from < $width} { lappend rects(M5) [list $from 0 $width $cut_top] }

    # Supply shapes that reach past the die (rail via stacks at the north and
    # south rows) are obstructed as drawn, on their own layers.
    set cuts {V1 V2 V3 V4 V5}
    foreach layer $cuts { set rects($layer) {} }
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                set shapes [expr {[$sbox isVia] ? [$sbox getViaBoxes] : [list $sbox]}]
                foreach shape $shapes {
                    set layer [[$shape getTechLayer] getName]
                    if {![info exists rects($layer)]} continue
                    if {[$shape xMin] < 0 || [$shape yMin] < 0 || [$shape xMax] > $width || [$shape yMax] > $height} {
                        lappend rects($layer) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
    }

    # The writer's abstract, with its obstructions on the metals and cuts
    # above replaced
    write_abstract_lef $views/cbc_slice.lef
    set in [open $views/cbc_slice.lef]
    set lines [split [read $in] \n]
    close $in
    set obs_start [lsearch -exact $lines "  OBS"]
    set obs_end   [lsearch -exact $lines "END cbc_slice"]
    if {$obs_start < 0 || $obs_end < $obs_start} { error "abstract: no obstruction section in the writer's LEF" }
    set kept {}
    set layer ""
    foreach line [lrange $lines [expr {$obs_start + 1}] [expr {$obs_end - 2}]] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            if {![info exists rects($layer)]} { lappend kept $line }
        } elseif {![info exists rects($layer)]} {
            lappend kept $line
        }
    }
    set out [open $views/cbc_slice.lef w]
    puts $out [join [lrange $lines 0 $obs_start] \n]
    if {[llength $kept]} { puts $out [join $kept \n] }
    foreach layer [concat $metals $cuts] {
        if {![llength $rects($layer)]} continue
        puts $out "    LAYER $layer ;"
        foreach rect $rects($layer) {
            puts $out "     RECT  [join [lmap value $rect { um $value }] { }] ;"
        }
    }
    puts -nonewline $out [join [lrange $lines [expr {$obs_end - 1}] end] \n]
    close $out

    # Read back: no M6 rectangle of the abstract may reach into a band, and
    # M1 to M5 must be closed over the die but for the cut-backs at the pins.
    set lef [open $views/cbc_slice.lef]
    set layer ""
    set in_obs 0
    set faults 0
    foreach name {M1 M2 M3 M4 M5} { set obstructed($name) {} }
    while {[gets $lef line] >= 0} {
        if {$line eq "  OBS"} { set in_obs 1 }
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} continue
        if {$layer eq "M6"} {
            foreach band $bands {
                lassign $band low high
                if {$y0 * $dbu < $high && $y1 * $dbu > $low} {
                    puts "FAULT abstract: M6 shape $x0 $y0 $x1 $y1 lies in a reserved band"
                    incr faults
                }
            }
        }
        if {$in_obs && [info exists obstructed($layer)]} {
            lappend obstructed($layer) [odb::newSetFromRect {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
        }
    }
    close $lef
    foreach name {M1 M2 M3 M4 M5} {
        set open [odb::newSetFromRect 0 0 $width $height]
        if {[llength $obstructed($name)]} {
            set open [odb::subtractSet $open [odb::orSets $obstructed($name)]]
        }
        foreach box [odb::getRectangles $open] {
            set allowed 0
            if {$name eq "M5"} {
                foreach cutback $merged {
                    lassign $cutback x0 x1 top
                    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] == 0 && [$box yMax] <= $top} { set allowed 1 }
                }
            }
            if {!$allowed} {
                puts "FAULT abstract: $name is open from [um [$box xMin]] [um [$box yMin]] to [um [$box xMax]] [um [$box yMax]]"
                incr faults
            }
        }
    }
    if {$faults} { error "abstract has $faults faults" }
}
