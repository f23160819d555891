# -----------------------------------------------------------------------------
# check_timing.tcl
# Netlist, parasitics and constraints of one corner
# -----------------------------------------------------------------------------
set cell   $::env(HANDOFF_CELL)
set corner $::env(HANDOFF_CORNER)
set report [open $::env(HANDOFF_REPORT) w]

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $cell

# =============================================================================
# Netlist ports
# =============================================================================
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set out [open $::env(HANDOFF_PORTS) w]
puts $out [join $ports \n]
close $out

# =============================================================================
# Parasitics
# =============================================================================
# A routed netlist leaves a driver unannotated only where its net has no load
# (an unused output of a cell), because such a net has no wire. Any other
# unannotated or partly annotated driver fails.
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "parasitics: no count of unannotated drivers in the report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "parasitics: no count of partly annotated drivers in the report"
}
set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
set drivers [lmap {line name} $listed { set name }]
if {[llength $drivers] != $unannotated + $partial} {
    error "parasitics: [llength $drivers] drivers listed against $unannotated unannotated and $partial partly annotated"
}

set loaded {}
set kinds {}
foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "parasitics: listed driver $name is neither pin nor port" }
    set net [get_nets -quiet -of_objects $pin]
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} { lappend loaded $name }
    set instance [get_cells -quiet -of_objects $pin]
    if {[llength $instance]} {
        dict incr kinds "[get_property $instance ref_name]/[get_property $pin lib_pin_name]"
    } else {
        dict incr kinds port
    }
}
puts $report [format "%s parasitics: %d drivers unannotated, %d of them with a load, %d partly annotated" \
    $corner $unannotated [llength $loaded] $partial]
dict for {kind count} $kinds { puts $report "  unannotated: $count on $kind" }
foreach name [lrange $loaded 0 19] { puts $report "  unannotated driver with a load: $name" }

# =============================================================================
# Constraints
# =============================================================================
# The SDC is read after the SPEF and the SPEF again after the SDC, because
# the port loads of the SDC are timed wrongly until the parasitics are read
# once more.
set timed ""
if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} {
    read_sdc $::env(HANDOFF_SDC)
    read_spef $::env(HANDOFF_SPEF)
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    set timed [format "%s %s: worst setup %.1f ps, worst hold %.1f ps" $corner \
        [file rootname [file tail $::env(HANDOFF_SDC)]] [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    puts $report $timed
}
close $report

if {[llength $loaded] || $partial} {
    error "parasitics: [llength $loaded] unannotated drivers with a load and $partial partly annotated at $corner"
}
