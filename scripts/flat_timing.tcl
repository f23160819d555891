# -----------------------------------------------------------------------------
# flat_timing.tcl
# Timing of the top with every slice copy flat
# -----------------------------------------------------------------------------
# The top's sign-off times the slices by their Liberty views alone. Here each
# slice instance is its routed netlist with its own parasitics, so that paths
# across the slice pins see the real registers and clock arrivals on both
# sides. One corner and one mode a session.

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set nldm     $platform/lib/NLDM
set report   $::env(FLAT_REPORT)

# =============================================================================
# Views
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

foreach vt {LVT RVT SLVT} {
    foreach kind {INVBUF_%_C_nldm_220122.lib.gz AO_%_C_nldm_211120.lib.gz
                  OA_%_C_nldm_211120.lib.gz SIMPLE_%_C_nldm_211120.lib.gz} {
        set name [string map [list % $vt C $corner] $kind]
        read_liberty $nldm/asap7sc7p5t_$name
    }
    set seq $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {[file exists $seq]} {
        read_liberty $seq
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram_256x128.lib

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

# =============================================================================
# Report
# =============================================================================
set out [open $report w]
puts $out "flat timing of cbc_top, corner $corner, mode $mode"
puts $out "top parasitics: [expr {$top_spef ne "" ? $top_spef : "none, top nets ideal"}]"
puts $out "setup worst [format %.1f [sta::worst_slack -max]] ps total [format %.1f [sta::total_negative_slack -max]] ps"
puts $out "hold  worst [format %.1f [sta::worst_slack -min]] ps total [format %.1f [sta::total_negative_slack -min]] ps"

# Port paths by interface. The budgets hold in the func mode only, where an
# interface without a timed path is an error.
puts $out "port paths by interface (worst setup and hold slack, ps)"
foreach {interface pattern} {stream stream_* lookup lookup* noc noc_* ahb ahb_*} {
    foreach {direction side} {input from output to} {
        set ports [get_ports -quiet $pattern -filter "direction == $direction"]
        if {![llength $ports]} {
            close $out
            error "flat timing: no $direction port matches $pattern"
        }
        set slacks {}
        foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -$side $ports -group_path_count 1]
            if {[llength $paths]} {
                lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
            } elseif {$mode eq "func"} {
                close $out
                error "flat timing: no timed $delay path $side the $interface ${direction}s"
            } else {
                lappend slacks untimed
            }
        }
        puts $out [format "  %-7s %-7s setup %8s  hold %8s" $interface ${direction}s {*}$slacks]
    }
}
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# Clock arrival over the registers of both levels
report_clock_latency -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
