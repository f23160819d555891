# -----------------------------------------------------------------------------
# eco.tcl
# Top ECO on the routed database: router markers, then timing and limits
# -----------------------------------------------------------------------------
# The last setup, hold, slew and capacitance misses of the routed top are
# repaired here on extracted parasitics, with only the touched nets routed
# again, and the router's remaining markers are mended before and after.
# The repairs themselves come from the layout tool's hook (ECO_HOOK).

set ::clock_tree_built 1
set ::env(TOP_IN_DB) $::env(TOP_OUT)/6_2_route.odb
source [file join [file dirname [info script]] stage.tcl]
source $::env(ECO_HOOK)
source $::env(EXTRACT_HOOK)

set rules $platform_dir/rcx_patterns.rules

# Slack to aim for, in ps, and rounds of repair. They stand here and not in
# the common settings, which every stage reads. The hold margin covers the
# largest amount by which this extraction read hold better than sign-off on
# sign-off's worst hold paths, 4.9 ps (runs top_route_012 and
# top_route_015, make top-hold-spread).
set eco_setup_margin 5
set eco_hold_margin  5
set eco_rounds       3

# =============================================================================
# Router markers
# =============================================================================
set before [eco_mend_route]
puts "eco: $before router markers left after the first mend"

# =============================================================================
# Timing and limits
# =============================================================================
eco_repair_routed $rules $eco_setup_margin $eco_hold_margin $eco_rounds

set after [eco_mend_route]
puts "eco: $after router markers left after the repair"

# =============================================================================
# Scan input repeaters into the slices
# =============================================================================
# A slice's timing model gives each pin its setup against the slice clock
# pin, ahead of the slice's own clock tree. A path into a slice under the
# crossing bound, which ignores clock latency, therefore gets that tree's
# latency (about 200 ps at SS) as credit that flat timing does not give.
# Only the scan inputs of the slice chains reach a slice that way, from the
# scan_in ports timed on fab_clk, and flat timing missed two of them by up to
# 16.9 ps (run top_route_021). Once the repairs are done, the repeaters
# between each such port and its slice pin go to SLVT, which keeps their
# footprints and wires.
set db    [ord::get_db]
set block [ord::get_db_block]
set swapped 0
foreach slice [$block getInsts] {
    if {![[$slice getMaster] isBlock]} continue
    foreach iterm [$slice getITerms] {
        if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} { set driver [$pin getInst] }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            if {[regexp {^(\w+)_ASAP7_75t_(L|R)$} [[$driver getMaster] getName] -> cell]} {
                $driver swapMaster [$db findMaster ${cell}_ASAP7_75t_SL]
                incr swapped
            }
            set net "NULL"
            foreach pin [$driver getITerms] {
                if {[$pin isInputSignal]} { set net [$pin getNet] }
            }
        }
    }
}
puts "eco: $swapped scan input repeaters into the slices moved to SLVT"

# =============================================================================
# Report
# =============================================================================
extract_routed $rules
report_stage eco
set out [open $out_dir/reports/eco.rpt a]
puts $out "router markers $before after the first mend, $after at the end"
close $out

save_stage 6_3_eco
