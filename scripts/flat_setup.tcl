# -----------------------------------------------------------------------------
# flat_setup.tcl
# Top and slice netlists, parasitics and constraints, flat
# -----------------------------------------------------------------------------
# The top's sign-off times the slices by their Liberty views alone. Here each
# slice instance is its routed netlist with its own parasitics, so that paths
# across the slice pins see the real registers and clock arrivals on both
# sides. Needs corner, mode and platform set by the sourcing script.

set nldm $platform/lib/NLDM

# =============================================================================
# Views
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

source [file join [file dirname [info script]] timing_libs.tcl]

# =============================================================================
# Design
# =============================================================================
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier cbc_top

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    if {[llength [get_cells -quiet $slice/*]] == 0} {
        error "flat_timing: no cells inside $slice"
    }
}

# =============================================================================
# Parasitics
# =============================================================================
# The kit has one set of extraction rules, so a corner's SPEF differs only
# in the corner it was written for.
# Without the top's own parasitics (a placed top), its nets are ideal and the
# report says so.
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
if {$top_spef ne ""} {
    read_spef $top_spef
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(SLICE_SPEF)
}

# =============================================================================
# Constraints
# =============================================================================
set ::clock_tree_built 1
set SIGNOFF_MODE $mode
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The slice SRAMs have a typical view only, as the slice's own constraints say.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

