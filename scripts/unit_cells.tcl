# -----------------------------------------------------------------------------
# unit_cells.tcl
# Top cells and registers by unit from a netlist
# -----------------------------------------------------------------------------

proc fail {text} {
    puts "unit_cells: $text"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc readable {name path} {
    if {![file readable $path]} { fail "$name: cannot read $path" }
    return $path
}

# =============================================================================
# Inputs
# =============================================================================
if {![info exists ::env(UNIT_NETLIST)] || $::env(UNIT_NETLIST) eq ""} {
    fail "UNIT_NETLIST is not set"
}
set netlist   [readable UNIT_NETLIST $::env(UNIT_NETLIST)]
set top       [setting UNIT_TOP cbc_top]
set slice_lef [readable UNIT_SLICE_LEF [setting UNIT_SLICE_LEF build/cbc_slice/views/cbc_slice.lef]]
set slice_lib [readable UNIT_SLICE_LIB [setting UNIT_SLICE_LIB build/cbc_slice/views/cbc_slice_SS.lib]]
set srams     [setting UNIT_SRAMS {fakeram_256x64 fakeram_256x128}]
if {[info exists ::env(FLOW_HOME)]} {
    set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
} else {
    set platform [setting PLATFORM_DIR ""]
}
if {$platform eq "" || ![file isdirectory $platform]} {
    fail "PLATFORM_DIR or FLOW_HOME must name the ASAP7 platform, found '$platform'"
}

# =============================================================================
# Views
# =============================================================================
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} { lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach sram $srams { lappend lefs $platform/lef/$sram.lef }
lappend lefs $slice_lef

set libs {}
foreach vt {LVT RVT SLVT} {
    foreach kind {INVBUF_%_SS_nldm_220122.lib.gz AO_%_SS_nldm_211120.lib.gz
                  OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz
                  SEQ_%_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[string map [list % $vt] $kind]
    }
}
foreach sram $srams { lappend libs $platform/lib/NLDM/$sram.lib }
lappend libs $slice_lib

foreach lef $lefs { read_lef [readable LEF $lef] }
foreach lib $libs { read_liberty [readable Liberty $lib] }

# =============================================================================
# Design
# =============================================================================
if {[catch {
    read_verilog $netlist
    link_design $top
} message]} {
    fail "cannot link $top from $netlist: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    fail "$netlist holds no $top"
}

# =============================================================================
# Units
# =============================================================================
source [file join [file dirname [info script]] top_units.tcl]
set rows {}
set places {}
set labels {}
set patterns {}
foreach {place label list} $units {
    lappend rows [llength $labels]
    lappend places $place
    lappend labels $label
    lappend patterns $list
}
set other [expr {[llength $labels] - 1}]

# =============================================================================
# Registers by name
# =============================================================================
array set flop_master {}
foreach cell [all_registers -edge_triggered -cells] {
    set flop_master([get_property $cell ref_name]) 1
}

array set unit_of {}
set cells {}
set macros [dict create]
set flops 0
set unmatched_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr macros [$master getName]
        continue
    }
    lappend cells $inst
    set flop [info exists flop_master([$master getName])]
    if {$flop} { incr flops }
    set name [$inst getName]
    set index 0
    foreach list $patterns {
        foreach pattern $list {
            if {[string match $pattern $name]} {
                set unit_of($inst) $index
                break
            }
        }
        if {[info exists unit_of($inst)]} break
        incr index
    }
    if {$flop && ![info exists unit_of($inst)]} {
        set unit_of($inst) $other
        incr unmatched_flops
    }
}
set named [array size unit_of]

# =============================================================================
# Other cells by neighbours
# =============================================================================
# The same vote as the first placement pass: a pin of a labelled cell on a
# net of at most 32 pins is one vote, the labels of a round are applied
# together, and the first unit of a tie wins.
set rounds 0
for {set round 0} {$round < 30} {incr round} {
    set changed 0
    foreach inst $cells {
        if {[info exists unit_of($inst)]} continue
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set pins [$net getITerms]
            if {[llength $pins] > 32} continue
            foreach pin $pins {
                set neighbour [$pin getInst]
                if {[info exists unit_of($neighbour)]} { dict incr votes $unit_of($neighbour) }
            }
        }
        if {![dict size $votes]} continue
        set pending($inst) [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        incr changed
    }
    foreach inst [array names pending] { set unit_of($inst) $pending($inst) }
    array unset pending
    if {!$changed} break
    incr rounds
}

set loose 0
foreach inst $cells {
    if {![info exists unit_of($inst)]} {
        set unit_of($inst) $other
        incr loose
    }
}

# =============================================================================
# Count
# =============================================================================
proc grouped {value} {
    regsub -all {\d(?=(\d{3})+$)} $value {&,}
}

foreach index $rows {
    set row_cells($index) 0
    set row_flops($index) 0
    set arrays($index) [dict create]
}
foreach inst $cells {
    set index $unit_of($inst)
    incr row_cells($index)
    if {![info exists flop_master([[$inst getMaster] getName])]} continue
    incr row_flops($index)
    set stem [regsub -all {\\?\[\d+\\?\]} [regsub {\$.*$} [$inst getName] {}] {[]}]
    dict incr arrays($index) $stem
}

# =============================================================================
# Report
# =============================================================================
puts ""
puts "unit_cells: $top from $netlist"
puts [format "%-8s %-38s %7s %10s" Place Unit Cells Registers]
set total_cells 0
set total_flops 0
set place_cells [dict create]
set place_flops [dict create]
foreach index $rows {
    set place [lindex $places $index]
    puts [format "%-8s %-38s %7s %10s" $place [lindex $labels $index] \
        [grouped $row_cells($index)] [grouped $row_flops($index)]]
    incr total_cells $row_cells($index)
    incr total_flops $row_flops($index)
    dict incr place_cells $place $row_cells($index)
    dict incr place_flops $place $row_flops($index)
}
puts [format "%-8s %-38s %7s %10s" all Total [grouped $total_cells] [grouped $total_flops]]

puts ""
foreach place [dict keys $place_cells] {
    puts [format "%-8s %7s cells %7s registers" $place \
        [grouped [dict get $place_cells $place]] [grouped [dict get $place_flops $place]]]
}

puts ""
puts "largest register array by unit:"
foreach index $rows {
    if {![dict size $arrays($index)]} continue
    lassign [lsort -stride 2 -index 1 -integer -decreasing $arrays($index)] stem bits
    puts [format "  %-38s %6s  %s" [lindex $labels $index] [grouped $bits] $stem]
}

puts ""
puts [format "netlist: %s standard cells, %s flops, macros %s" [grouped [llength $cells]] [grouped $flops] \
    [join [lmap {name count} $macros {format "%d %s" $count $name}] ", "]]
puts [format "labels: %s by name, %s by neighbours in %d rounds, %s by no unit (row other)" \
    [grouped $named] [grouped [expr {[llength $cells] - $named - $loose}]] $rounds [grouped $loose]]
if {$unmatched_flops} {
    puts "labels: [grouped $unmatched_flops] flops match no unit name and stand in row other"
}

# =============================================================================
# Checks
# =============================================================================
set failures 0
if {$total_cells != [llength $cells]} {
    puts "unit_cells: rows hold $total_cells cells, the netlist [llength $cells]"
    incr failures
}
if {$total_flops != $flops} {
    puts "unit_cells: rows hold $total_flops registers, the netlist $flops flops"
    incr failures
}
if {$failures} { exit 1 }
puts "unit_cells: rows add up to the netlist's standard cells and flops"
exit 0
