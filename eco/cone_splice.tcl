# -----------------------------------------------------------------------------
# cone_splice.tcl
# Stepping A netlist with stepping B's cones spliced in
# -----------------------------------------------------------------------------
# Every register, clock gate and macro of the ECO's units takes its inputs
# from stepping B's cones, and all other logic stays stepping A's. Where the
# RTL leaves a value free, the two syntheses may differ outside these units,
# and the ECO then leaves stepping A's choice in place.

foreach lef $::env(ECO_LEFS) { read_lef $lef }
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_verilog $::env(ECO_A_NETLIST)
link_design $::env(ECO_TOP)

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Record
# =============================================================================
set sources {}
set cells   {}
set conns   {}
set sinks   {}
set pins    {}
set in [open $::env(ECO_CONES)]
while {[gets $in line] >= 0} {
    switch -- [lindex $line 0] {
        net     { dict set sources [lindex $line 1] [lrange $line 2 end] }
        cell    { lappend cells [lrange $line 1 end] }
        conn    { lappend conns [lrange $line 1 end] }
        sink    { lappend sinks [lrange $line 1 end] }
        sinkpin { lappend pins [lrange $line 1 end] }
        sinkout { }
        default { error "cone splice: unknown record line: $line" }
    }
}
close $in

# =============================================================================
# Registers that only stepping B has
# =============================================================================
set new_sinks 0
foreach sink $sinks {
    lassign $sink name master
    if {[$block findInst $name] ne "NULL"} continue
    odb::dbInst_create $block [$db findMaster $master] $name
    incr new_sinks
}

# =============================================================================
# Nets of the cones
# =============================================================================
# An inner net of a cone is made anew, and a net at the edge of a cone is
# the stepping A net of the same port or register pin.
proc pin_net {block inst_name pin_name} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "cone splice: $inst_name is in neither stepping" }
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_${inst_name}_$pin_name"]
        $iterm connect $net
    }
    return $net
}

proc cone_net {name} {
    global block sources made
    if {[info exists made($name)]} { return $made($name) }
    # An output of a cone cell that leaves the cones is a net of its own.
    set source internal
    if {[dict exists $sources $name]} { set source [dict get $sources $name] }
    switch -- [lindex $source 0] {
        internal {
            set net [odb::dbNet_create $block "eco_$name"]
        }
        port {
            set bterm [$block findBTerm [lindex $source 1]]
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [lindex $source 1]]
                $bterm connect $net
            }
        }
        pin {
            set net [pin_net $block [lindex $source 1] [lindex $source 2]]
        }
    }
    set made($name) $net
    return $net
}

# =============================================================================
# Cells and sinks
# =============================================================================
foreach cell $cells {
    lassign $cell name master
    odb::dbInst_create $block [$db findMaster $master] "eco_$name"
}
foreach conn $conns {
    lassign $conn name pin net
    [[$block findInst "eco_$name"] findITerm $pin] connect [cone_net $net]
}

set rewired 0
foreach entry $pins {
    lassign $entry inst_name pin_name net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set target [cone_net $net]
    if {[$iterm getNet] eq $target} continue
    $iterm disconnect
    $iterm connect $target
    incr rewired
}
puts "cone splice: [llength $sinks] registers and macros, $new_sinks new, [llength $cells] cone cells,\
      $rewired inputs rewired"

write_verilog $::env(ECO_SPLICED)
