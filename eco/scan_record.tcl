# -----------------------------------------------------------------------------
# scan_record.tcl
# Scan flops and chain links of a routed stepping
# -----------------------------------------------------------------------------

foreach lef $::env(ECO_LEFS) { read_lef $lef }
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_A_DB)

set block [ord::get_db_block]

# =============================================================================
# Source of a net
# =============================================================================
# The driving port or cell pin behind repeaters, and whether an odd number
# of inverters lies on the way.
proc net_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return {} }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {} }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return [list pin [$inst getName] [[$driver getMTerm] getName] $inverted]
        }
        if {[regexp {^(INV|CKINV)} $master]} { set inverted [expr {!$inverted}] }
        set net "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { set net [$pin getNet] }
        }
    }
    return {}
}

# =============================================================================
# Record
# =============================================================================
set out [open $::env(ECO_RECORD) w]
set flops 0
set links 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    puts $out [list flop [$inst getName] $master]
    incr flops
    foreach pin {SI SE} {
        set source [net_source [[$inst findITerm $pin] getNet]]
        if {![llength $source]} { error "scan record: [$inst getName]/$pin has no source" }
        puts $out [list link [$inst getName] $pin {*}$source]
        incr links
    }
}
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set source [net_source [$bterm getNet]]
    if {![llength $source]} { error "scan record: [$bterm getName] has no source" }
    puts $out [list port [$bterm getName] {*}$source]
    incr links
}
close $out
puts "scan record: $flops scan flops, $links links"
