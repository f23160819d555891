# -----------------------------------------------------------------------------
# load.tcl
# Reads views, design and constraints for a top stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set platform_dir $::env(PLATFORM_DIR)
set out_dir      $::env(TOP_OUT)
file mkdir $out_dir

foreach lef $::env(TOP_LEFS) {
    read_lef $lef
}
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}

if {[info exists ::env(TOP_IN_DB)]} {
    read_db $::env(TOP_IN_DB)
} else {
    read_verilog $::env(TOP_NETLIST)
    link_design cbc_top
}

read_sdc $::env(TOP_SDC)
source $platform_dir/setRC.tcl

# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis, so they take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use_cells
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads

proc save_stage {name} {
    global out_dir
    write_db  $out_dir/$name.odb
    write_def $out_dir/$name.def
}

proc find_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return $found
}
