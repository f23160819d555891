# -----------------------------------------------------------------------------
# scan_swap.tcl
# Top plain flops to scan flops, same names
# -----------------------------------------------------------------------------
# Sourced by the placement stage before the first global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

# Flops with an asynchronous reset (the reset synchronizers) have no scan
# twin and stay as they are.
set scan_twin {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

set plain {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} { lappend plain $inst }
}

foreach inst $plain {
    set name   [$inst getName]
    set master [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en_net
}

set left {}
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { lappend left [$inst getName] }
}
puts "scan swap: [llength $plain] flops swapped, [llength $left] left without scan: $left"
