# -----------------------------------------------------------------------------
# scan_target.tcl
# Stepping B netlist with stepping A's scan chains
# -----------------------------------------------------------------------------
# The ECO stage takes this netlist onto stepping A's routed database. Flops
# of both steppings get stepping A's scan cells and links, so that only the
# logic that stepping B changes differs. A flop that only stepping B has is
# a scan flop with an open scan input, and the ECO stage puts it on a chain.

foreach lef $::env(ECO_LEFS) { read_lef $lef }
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_verilog $::env(ECO_B_NETLIST)
link_design $::env(ECO_TOP)

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Stepping A's record
# =============================================================================
set scan_cell {}
set links     {}
set in [open $::env(ECO_RECORD)]
while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
        flop    { dict set scan_cell [lindex $line 1] [lindex $line 2] }
        link    { lappend links [lrange $line 1 end] }
        port    { lappend links [list {} {*}[lrange $line 1 end]] }
        default { error "scan target: unknown record line: $line" }
    }
}
close $in

# =============================================================================
# Scan cells
# =============================================================================
# Synthesis maps to QN flops only, whose scan twins keep D, CLK and QN.
set scan_twin {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set new_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    if {[dict exists $scan_cell $name]} {
        set cell [dict get $scan_cell $name]
    } else {
        set cell [dict get $scan_twin $master]
        lappend new_flops $name
    }
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $cell] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

set missing [lmap name [dict keys $scan_cell] {
    if {[$block findInst $name] ne "NULL"} continue
    set name
}]
puts "scan target: $swapped flops swapped, [llength $new_flops] new in stepping B,\
      [llength $missing] of stepping A gone"
foreach name $new_flops { puts "  new flop $name" }
foreach name $missing   { puts "  gone flop $name" }

# =============================================================================
# Links
# =============================================================================
# Each scan input and scan port goes back on the net of its source in
# stepping A, with an inverter where stepping A's path inverts. A link from
# a flop that stepping B no longer has stays open.
proc source_net {block kind args} {
    if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $args 0]]
        if {$bterm eq "NULL"} { return "NULL" }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [lindex $args 0]]
            $bterm connect $net
        }
        return $net
    }
    lassign $args inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { return "NULL" }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${inst_name}_$pin_name"]
        $iterm connect $net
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

set inverter [$db findMaster INVxp33_ASAP7_75t_L]
set open 0
set count 0
foreach link $links {
    lassign $link inst_name pin_name kind
    set net [source_net $block $kind {*}[lrange $link 3 end-1]]
    set inverted [lindex $link end]
    if {$inst_name eq ""} {
        set sink [$block findBTerm $pin_name]
    } else {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set sink [$inst findITerm $pin_name]
    }
    set old [$sink getNet]
    $sink disconnect
    if {$old ne "NULL" && $old ne $net} { remove_dead_driver $old }
    if {$net eq "NULL"} {
        incr open
        continue
    }
    if {$inverted} {
        set name "scan_link_inverter_$count"
        set gate [odb::dbInst_create $block $inverter $name]
        set output [odb::dbNet_create $block "${name}_y"]
        [$gate findITerm A] connect $net
        [$gate findITerm Y] connect $output
        set net $output
    }
    $sink connect $net
    incr count
}
puts "scan target: $count links made, $open left open"

write_verilog $::env(ECO_TARGET)
