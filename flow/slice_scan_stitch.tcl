# -----------------------------------------------------------------------------
# slice_scan_stitch.tcl
# Scan chains stitched by placed location
# -----------------------------------------------------------------------------
# Sourced by the global placement stage once the cells have places.

set block [ord::get_db_block]
set max_chain_length 1000

# Synchronizer first stages: a chain may pass them but never end on one.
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

proc first_stage {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# -----------------------------------------------------------------------------
# Scan flops and ports
# -----------------------------------------------------------------------------
# The slice has one clock, core_clk, so every chain is in one domain.
# Falling-edge flops, if any, get chains of their own.
set rising  {}
set falling {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { lappend rising $inst }
    if {[string match SDFL* $master]} { lappend falling $inst }
}

set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        set bpin [lindex [$bterm getBPins] 0]
        lappend scan_ins [list $index [[$bpin getBBox] xMin]]
    }
}
set scan_ins [lsort -integer -index 1 $scan_ins]
set chain_count [llength $scan_ins]

set falling_chains [expr {[llength $falling] > 0 ? 1 : 0}]
set rising_chains  [expr {$chain_count - $falling_chains}]
if {[llength $rising] > $rising_chains * $max_chain_length
    || [llength $falling] > $falling_chains * $max_chain_length} {
    error "scan: [llength $rising] + [llength $falling] flops need more than $chain_count chains of $max_chain_length"
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# Flops are split into strips of equal count from west to east. Each chain
# runs north through the west half of its strip and back south through the
# east half, so both ends lie near the pins on the south edge.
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

set orders [strip_orders $rising $rising_chains]
if {$falling_chains} {
    lappend orders {*}[strip_orders $falling 1]
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
file mkdir $out_dir/reports
set report [open $out_dir/reports/scan_chains.rpt w]
puts $report [format "%-6s %-12s %-12s %7s  %s" chain scan_in scan_out flops last]

set scan_en [[$block findBTerm scan_en] getNet]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach order $orders entry $scan_ins {
    set index [lindex $entry 0]
    if {[first_stage [lindex $order end] $first_stages]} {
        set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $scan_en
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low, so the tie cell and its buffers go. The
    # chain end then reaches the port through a buffer of its own, because
    # the last flop may also drive logic and every port needs a buffer.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} { remove_dead_driver $old_net }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report [format "%-6d %-12s %-12s %7d  %s" $index "scan_in\[$index\]" "scan_out\[$index\]" \
        [llength $order] [[lindex $order end] getName]]
}
close $report
