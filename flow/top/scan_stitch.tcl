# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Top scan chains stitched by location, one clock a chain
# -----------------------------------------------------------------------------
# Sourced by the placement stage once the cells have places.

set block [ord::get_db_block]
set max_chain_length 1000
set scan_out_buffer  BUFx2_ASAP7_75t_L
set first_stages {*sync*stage1* *sync*stage_1*}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# A tie cell and the buffers behind it go once nothing reads them.
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} return
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_driver $input }
}

# The clock port behind a register, through clock gates and repeaters
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { set next [$pin getNet] }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

# Whether a net reaches a slice pin, through port buffers
proc reaches_slice {net} {
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} { return 1 }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} { set next [$pin getNet] }
                }
            }
        }
        set net $next
    }
    return 0
}

# -----------------------------------------------------------------------------
# Scan flops by clock
# -----------------------------------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "scan: no clock port found behind [$inst getName]" }
    dict lappend domains $clock $inst
}

# -----------------------------------------------------------------------------
# Top chains
# -----------------------------------------------------------------------------
# The chains of the slices run from the scan ports to the slice pins in the
# netlist. The top's own chains are the scan inputs that reach no slice.
set scan_ins {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    if {![reaches_slice [$bterm getNet]]} { lappend scan_ins [list $index] }
}
set scan_ins [lsort -integer -index 0 $scan_ins]
set chain_count [llength $scan_ins]

# Chains are shared out by flop count, at least one a clock.
set total 0
dict for {clock flops} $domains { incr total [llength $flops] }
set shares {}
set given 0
foreach clock [lsort [dict keys $domains]] {
    set share [expr {max(1, int(floor(double([llength [dict get $domains $clock]]) / $total * $chain_count)))}]
    dict set shares $clock $share
    incr given $share
}
set largest [lindex [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $a]] - [llength [dict get $::domains $b]]}
}}} [dict keys $domains]] end]
dict incr shares $largest [expr {$chain_count - $given}]

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Flops of a clock are split into strips of equal count from west to east,
# and each chain runs north through the west half of its strip and back
# south through the east half.
proc strip_orders {flops count} {
    set placed [lmap inst $flops { list $inst {*}[inst_center $inst] }]
    set placed [lsort -integer -index 1 $placed]
    set size   [expr {int(ceil(double([llength $placed]) / $count))}]
    set orders {}
    for {set strip 0} {$strip < $count} {incr strip} {
        set members [lrange $placed [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set middle  [lindex [lindex $members [expr {[llength $members] / 2}]] 1]
        set north {}
        set south {}
        foreach member $members {
            if {[lindex $member 1] < $middle} { lappend north $member } else { lappend south $member }
        }
        set north [lsort -integer -increasing -index 2 $north]
        set south [lsort -integer -decreasing -index 2 $south]
        lappend orders [lmap member [concat $north $south] { lindex $member 0 }]
    }
    return $orders
}

set orders {}
set clocks {}
foreach clock [lsort [dict keys $domains]] {
    foreach order [strip_orders [dict get $domains $clock] [dict get $shares $clock]] {
        lappend orders $order
        lappend clocks $clock
    }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
file mkdir $out_dir/reports
set report [open $out_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock flops last]

set scan_en_net [[$block findBTerm scan_en] getNet]
set too_long 0
foreach order $orders clock $clocks entry $scan_ins {
    set index [lindex $entry 0]
    if {[llength $order] > $max_chain_length} { incr too_long }
    set last [lindex $order end]
    foreach pattern $first_stages {
        if {[string match $pattern [$last getName]]} {
            set order [linsert [lrange $order 0 end-1] end-1 $last]
            break
        }
    }

    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_en_net
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties the top's scan outputs low, so the tie cell goes. A
    # buffer at the last flop drives the port, so that the port does not sit
    # on the flop's functional net.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} { remove_dead_driver $old_net }
    set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] "scan_out_${index}_buffer"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net

    puts $report [format "%-6d %-10s %7d  %s" $index $clock [llength $order] [[lindex $order end] getName]]
}
close $report

# Chains over the limit are stitched anyway, so that placement and timing go
# on, and the floorplan check fails on them.
if {$too_long} {
    puts "scan: $too_long of $chain_count top chains exceed $max_chain_length flops"
}
