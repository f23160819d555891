# -----------------------------------------------------------------------------
# slice_scan_swap.tcl
# Plain flops to scan flops, same names
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
load_slice_stage $platform $nldm $corner $out_dir/2_3_pins.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ASAP7 scan flops have QN only, like the plain flops that synthesis maps
# to, so D and QN keep their nets and the chains invert at every stage.
set scan_twin {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
set plain {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} { lappend plain $inst }
}

set swapped 0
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
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match ASYNC* $master]} { incr left }
}
puts "scan swap: $swapped flops swapped, $left flops left without scan"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

save_slice_stage $out_dir 2_4_scan_swap
