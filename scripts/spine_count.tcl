# -----------------------------------------------------------------------------
# spine_count.tcl
# Spine cut and M6 band counts of a routed top
# -----------------------------------------------------------------------------

# =============================================================================
# Limits
# =============================================================================
set limit_cut_wires  300
set limit_band_share 0.70

set failures 0
set lines    {}

# =============================================================================
# Report and verdict
# =============================================================================
# Misses listed in signoff/pending under their key stay open; a listed item
# that passes is a stale row and fails.
array set pending {}
if {[file readable signoff/pending]} {
    set handle [open signoff/pending]
    foreach row [split [read $handle] "\n"] {
        if {[regexp {^(spine_count_\S+)\s+(.*)$} $row -> key reason]} {
            set pending($key) $reason
        }
    }
    close $handle
}

proc say {text} {
    lappend ::lines $text
    puts $text
}

proc note {text} {
    lappend ::lines $text
}

proc result {item ok measured {expected ""}} {
    global failures pending
    set key spine_count_$item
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
    say [format "%-4s %-18s %s" $verdict $item $measured]
}

proc finish {} {
    global failures lines
    if {[info exists ::env(SPINE_REPORT)] && $::env(SPINE_REPORT) ne ""} {
        file mkdir [file dirname $::env(SPINE_REPORT)]
        set handle [open $::env(SPINE_REPORT) w]
        puts $handle [join $lines "\n"]
        close $handle
        puts "report: $::env(SPINE_REPORT)"
    }
    if {$failures} {
        puts "spine_count: $failures item(s) failed"
        exit 1
    }
    puts "spine_count: every item passed or is listed as open"
    exit 0
}

proc stop {item text} {
    result $item 0 $text
    finish
}

# =============================================================================
# Inputs
# =============================================================================
if {![info exists ::env(SPINE_DESIGN)] || $::env(SPINE_DESIGN) eq ""} {
    stop input "SPINE_DESIGN is not set"
}
set design $::env(SPINE_DESIGN)
if {![file readable $design]} {
    stop input "cannot read $design"
}
set step_um [expr {[info exists ::env(SPINE_STEP)] && $::env(SPINE_STEP) ne "" ? $::env(SPINE_STEP) : 0.5}]
set named_um [expr {[info exists ::env(SPINE_CUTS)] ? $::env(SPINE_CUTS) : {}}]
if {![string is double -strict $step_um] || $step_um <= 0} {
    stop input "SPINE_STEP '$step_um' is not a positive length"
}

if {[catch {
    if {[string match *.odb $design]} {
        read_db $design
    } else {
        foreach lef $::env(SPINE_LEFS) { read_lef $lef }
        read_def $design
    }
} message]} {
    stop input "cannot read $design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop input "$design holds no design"
}
set tech [[ord::get_db] getTech]
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }
say [format "design %s from %s, die %.3f x %.3f um" [$block getName] $design [um [$die dx]] [um [$die dy]]]

# =============================================================================
# Slices and spine
# =============================================================================
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cbc_slice"} { lappend slices $inst }
}
if {[llength $slices] != 4} {
    stop slices "[llength $slices] cbc_slice instances, not four"
}

set die_mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_mid_y [expr {([$die yMin] + [$die yMax]) / 2}]
set south_tops    {}
set north_bottoms {}
foreach inst $slices {
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2 < $die_mid_y} {
        lappend south_tops [$box yMax]
    } else {
        lappend north_bottoms [$box yMin]
    }
}
if {[llength $south_tops] != 2 || [llength $north_bottoms] != 2} {
    stop slices "slices are not two north and two south of the die centre"
}
set spine_low  [tcl::mathfunc::max {*}$south_tops]
set spine_high [tcl::mathfunc::min {*}$north_bottoms]
set spine_west [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
set spine_east [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]
if {$spine_high <= $spine_low} {
    stop slices "north and south slices overlap, so there is no spine"
}
say [format "spine y = %.3f to %.3f um, x = %.3f to %.3f um, die centre x = %.3f um" \
    [um $spine_low] [um $spine_high] [um $spine_west] [um $spine_east] [um $die_mid_x]]

# =============================================================================
# Cuts
# =============================================================================
# Evenly spaced cuts no farther apart than the step, both ends included, with
# the die centre and any named cut added.
proc make_cuts {west east step extra} {
    set count [expr {max(1, int(ceil(double($east - $west) / $step)))}]
    set cuts {}
    for {set index 0} {$index <= $count} {incr index} {
        lappend cuts [expr {$west + round(double($east - $west) * $index / $count)}]
    }
    lsort -integer -unique [concat $cuts $extra]
}

set step [expr {round($step_um * $dbu)}]
set named {}
foreach value $named_um {
    if {![string is double -strict $value]} { stop input "SPINE_CUTS holds '$value', not a length" }
    set cut [expr {round($value * $dbu)}]
    if {$cut < $spine_west || $cut > $spine_east} {
        stop input "named cut $value um lies outside the spine"
    }
    lappend named $cut
}
set spine_cuts [make_cuts $spine_west $spine_east $step [concat $die_mid_x $named]]

# =============================================================================
# Routes
# =============================================================================
# A net is read from its routed wires where it has them, else from its global
# route guides. A guide box spans whole gcells, so it crosses a cut only
# between the centres of its first and last gcell.
set wired 0
set guided 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr wired
    } elseif {[llength [$net getGuides]]} {
        incr guided
    }
}
if {!$wired && !$guided} {
    stop routes "$design holds neither routed wires nor global route guides"
}
set shape_walk [odb::dbWireShapeItr]
set shape [odb::dbShape]
set half_gcell 0
if {$guided} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL" || [llength [$grid getGridX]] < 2} {
        stop routes "guides without a gcell grid"
    }
    set columns [$grid getGridX]
    set half_gcell [expr {([lindex $columns 1] - [lindex $columns 0]) / 2}]
}
set source [format "source: %d signal nets by routed wires, %d by global route guides" $wired $guided]
if {$guided} { append source [format ", gcells %.3f um" [um [expr {2 * $half_gcell}]]] }
say $source

# Horizontal runs of a net as {layer y_low y_high x_from x_to}, with x on the
# centreline of the wire or gcell
proc net_runs {net} {
    set runs {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $::shape_walk begin $wire
        while {[$::shape_walk next $::shape]} {
            if {[$::shape isVia]} continue
            set width [expr {[$::shape yMax] - [$::shape yMin]}]
            if {[$::shape xMax] - [$::shape xMin] <= $width} continue
            set half [expr {$width / 2}]
            lappend runs [list [[$::shape getTechLayer] getName] [$::shape yMin] [$::shape yMax] \
                [expr {[$::shape xMin] + $half}] [expr {[$::shape xMax] - $half}]]
        }
        return $runs
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set from [expr {[$box xMin] + $::half_gcell}]
        set to   [expr {[$box xMax] - $::half_gcell}]
        if {$to <= $from} continue
        lappend runs [list [[$guide getLayer] getName] [$box yMin] [$box yMax] $from $to]
    }
    return $runs
}

# Count of nets over every cut from half-open intervals, one count a net
proc add_intervals {counts_name cuts intervals} {
    upvar $counts_name counts
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval from to
        if {[llength $merged] && $from <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
        } else {
            lappend merged [list $from $to]
        }
    }
    foreach interval $merged {
        lassign $interval from to
        set first [lsearch -sorted -integer -bisect $cuts $from]
        if {$first < 0 || [lindex $cuts $first] < $from} { incr first }
        set last [lsearch -sorted -integer -bisect $cuts [expr {$to - 1}]]
        if {$last < $first} continue
        for {set index $first} {$index <= $last} {incr index} { incr counts($index) }
    }
}

# =============================================================================
# Bands
# =============================================================================
# The bands are the M6 openings of the slice abstract: spans of the slice
# height that no M6 obstruction or pin shape reaches, one M6 pitch or taller.
set m6 [$tech findLayer M6]
set m6_pitch [$m6 getPitch]
set m6_width [$m6 getWidth]
set master [[lindex $slices 0] getMaster]
set taken {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend taken [list [$box yMin] [$box yMax]]
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
                lappend taken [list [$box yMin] [$box yMax]]
            }
        }
    }
}
set openings {}
set reach 0
foreach span [lsort -integer -index 0 $taken] {
    lassign $span low high
    if {$low - $reach >= $m6_pitch} { lappend openings [list $reach $low] }
    set reach [expr {max($reach, $high)}]
}
if {[$master getHeight] - $reach >= $m6_pitch} { lappend openings [list $reach [$master getHeight]] }
say [format "slice abstract M6 openings: %s" \
    [join [lmap span $openings {format "%.3f to %.3f um" [um [lindex $span 0]] [um [lindex $span 1]]}] ", "]]

# Band 1 is the opening nearest the pin edge, so in every copy it is the band
# nearer the spine. Capacity counts the top's M6 tracks that fit in the band.
set m6_tracks [lsort -integer [[$block findTrackGrid $m6] getGridY]]
set bands {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set index 0
    foreach span $openings {
        incr index
        lassign $span low high
        switch -- $orient {
            R0 - MY   { set band_low [expr {[$box yMin] + $low}];  set band_high [expr {[$box yMin] + $high}] }
            MX - R180 { set band_low [expr {[$box yMax] - $high}]; set band_high [expr {[$box yMax] - $low}] }
            default   { stop bands "[$inst getName] is placed $orient, which turns its bands upright" }
        }
        set capacity 0
        foreach track $m6_tracks {
            if {$track - $m6_width / 2 >= $band_low && $track + $m6_width / 2 <= $band_high} { incr capacity }
        }
        set cuts [make_cuts [$box xMin] [$box xMax] $step {}]
        lappend bands [list "band_[$inst getName]_$index" $band_low $band_high [$box xMin] [$box xMax] $capacity $cuts]
    }
}

# =============================================================================
# Count
# =============================================================================
array set spine_counts {}
set layers {}
set spine_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set runs [net_runs $net]
    if {![llength $runs]} continue
    set spine_runs {}
    set by_layer {}
    foreach run $runs {
        lassign $run layer low high from to
        if {$high <= $spine_low || $low >= $spine_high} continue
        lappend spine_runs [list $from $to]
        dict lappend by_layer $layer [list $from $to]
    }
    if {[llength $spine_runs]} {
        add_intervals spine_counts $spine_cuts $spine_runs
        lappend spine_nets [list $net $spine_runs]
        dict for {layer intervals} $by_layer {
            if {$layer ni $layers} { lappend layers $layer }
            add_intervals layer_counts_$layer $spine_cuts $intervals
        }
    }
    set band_index 0
    foreach band $bands {
        lassign $band - band_low band_high - - - cuts
        set band_runs {}
        foreach run $runs {
            lassign $run layer low high from to
            if {$layer ne "M6" || $high <= $band_low || $low >= $band_high} continue
            lappend band_runs [list $from $to]
        }
        if {[llength $band_runs]} { add_intervals band_counts_$band_index $cuts $band_runs }
        incr band_index
    }
}
set layers [lsort -dictionary $layers]

# =============================================================================
# Spine cuts
# =============================================================================
set capacity {}
foreach layer $layers {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getDirection] ne "HORIZONTAL"} continue
    set tracks 0
    foreach track [[$block findTrackGrid $tech_layer] getGridY] {
        if {$track > $spine_low && $track < $spine_high} { incr tracks }
    }
    lappend capacity "$layer $tracks"
}
say "spine tracks: [join $capacity {, }]"
note ""
note [format "%-10s %6s  %s" "x (um)" wires [join [lmap layer $layers {format %5s $layer}] " "]]
set marked {}
set worst 0
set worst_at [lindex $spine_cuts 0]
set index 0
foreach cut $spine_cuts {
    set count [expr {[info exists spine_counts($index)] ? $spine_counts($index) : 0}]
    set row {}
    foreach layer $layers {
        upvar 0 layer_counts_$layer per_layer
        lappend row [format %5d [expr {[info exists per_layer($index)] ? $per_layer($index) : 0}]]
    }
    set mark ""
    if {$cut == $spine_west} { set mark "west end" }
    if {$cut == $spine_east} { set mark "east end" }
    if {$cut == $die_mid_x}  { set mark "die centre" }
    if {$cut in $named}      { set mark [string trim "$mark named"] }
    note [format "%-10.3f %6d  %s  %s" [um $cut] $count [join $row " "] $mark]
    if {$mark ne ""} { lappend marked [format "cut x = %8.3f um  %4d wires  %s" [um $cut] $count $mark] }
    if {$count > $worst} {
        set worst $count
        set worst_at $cut
    }
    incr index
}
note ""
foreach line $marked { say $line }

# Nets at the worst cut by what they connect: slice pins, units of named
# registers, or ports, found through repeaters.
proc end_labels {net direction depth} {
    set labels {}
    foreach bterm [$net getBTerms] { lappend labels "port [regsub {\[\d+\]$} [$bterm getName] {}]" }
    foreach iterm [$net getITerms] {
        if {$direction eq "driver" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set parts [split [$inst getName] .]
        if {[$master isBlock]} {
            lappend labels "[$inst getName]/[regsub {\[\d+\]$} [[$iterm getMTerm] getName] {}]"
        } elseif {[llength $parts] > 1} {
            lappend labels [regsub -all {\\?\[\d+\\?\]} [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .] {}]
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $depth < 12} {
            foreach pin [$inst getITerms] {
                set far [expr {$direction eq "driver" ? [$pin isInputSignal] : [$pin isOutputSignal]}]
                if {$far && [$pin getNet] ne "NULL"} {
                    lappend labels {*}[end_labels [$pin getNet] $direction [expr {$depth + 1}]]
                }
            }
        } else {
            lappend labels logic
        }
    }
    return $labels
}

proc group_of {net} {
    set from [lsort -unique [end_labels $net driver 0]]
    set to   [lsort -unique [end_labels $net load 0]]
    set from [expr {[llength $from] == 1 ? [lindex $from 0] : [llength $from] ? [join $from ", "] : "undriven"}]
    set to   [expr {[llength $to] == 1 ? [lindex $to 0] : [llength $to] ? "[llength $to] groups" : "no load"}]
    return "$from -> $to"
}
set groups {}
foreach entry $spine_nets {
    lassign $entry net intervals
    foreach interval $intervals {
        if {[lindex $interval 0] <= $worst_at && $worst_at < [lindex $interval 1]} {
            dict incr groups [group_of $net]
            break
        }
    }
}
say [format "worst cut x = %.3f um, %d wires, by group:" [um $worst_at] $worst]
set shown 0
foreach {group count} [lsort -integer -decreasing -stride 2 -index 1 $groups] {
    if {[incr shown] > 16} break
    say [format "  %5d  %s" $count $group]
}
result cut_wires [expr {$worst <= $limit_cut_wires}] \
    [format "%d signal wires at x = %.3f um, %d cuts from %.3f to %.3f um" \
        $worst [um $worst_at] [llength $spine_cuts] [um $spine_west] [um $spine_east]] \
    "$limit_cut_wires at every cut"

# =============================================================================
# Band tracks
# =============================================================================
# Each band is an item of its own, so that a band that stays over the limit
# can be listed in signoff/pending while the others are still judged.
if {[llength $openings] != 2} {
    result bands 0 "the slice abstract has [llength $openings] M6 openings, not two bands"
}
set band_index 0
foreach band $bands {
    lassign $band name band_low band_high west east capacity cuts
    upvar 0 band_counts_$band_index counts
    set used 0
    set used_at $west
    set index 0
    foreach cut $cuts {
        set count [expr {[info exists counts($index)] ? $counts($index) : 0}]
        if {$count > $used} { set used $count; set used_at $cut }
        incr index
    }
    set share [expr {$capacity ? double($used) / $capacity : 1.0}]
    result $name [expr {$share <= $limit_band_share}] \
        [format "y = %.3f to %.3f um, %d of %d M6 tracks (%.1f%%) at x = %.3f um" \
            [um $band_low] [um $band_high] $used $capacity [expr {100 * $share}] [um $used_at]] \
        [format "%.0f%%" [expr {100 * $limit_band_share}]]
    incr band_index
}

finish
