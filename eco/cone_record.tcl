# -----------------------------------------------------------------------------
# cone_record.tcl
# Fan-in cones of the ECO's registers in stepping B
# -----------------------------------------------------------------------------
foreach lef $::env(ECO_LEFS) { read_lef $lef }
foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_verilog $::env(ECO_B_NETLIST)
link_design $::env(ECO_TOP)

set block [ord::get_db_block]

proc is_sink {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

# =============================================================================
# Registers, clock gates and macros of the ECO's units
# =============================================================================
set sinks {}
foreach inst [$block getInsts] {
    if {![is_sink $inst]} continue
    foreach pattern $::env(ECO_SCOPE) {
        if {[string match $pattern [$inst getName]]} { lappend sinks $inst; break }
    }
}
if {![llength $sinks]} { error "cone record: no register or macro matches $::env(ECO_SCOPE)" }

# =============================================================================
# Cones
# =============================================================================
# Back from every input of those, through logic, to registers, clock gates,
# macros and ports
set cone  [dict create]
set nets  [dict create]
set queue {}
foreach inst $sinks {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
    }
}
while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $nets [$net getName]]} continue
    set source {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_sink $driver]} {
            set source [list pin [$driver getName] [[$iterm getMTerm] getName]]
        } else {
            set source [list internal]
            if {![dict exists $cone [$driver getName]]} {
                dict set cone [$driver getName] $driver
                foreach pin [$driver getITerms] {
                    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
                }
            }
        }
    }
    if {![llength $source]} { error "cone record: net [$net getName] has no driver" }
    dict set nets [$net getName] $source
}

# =============================================================================
# Record
# =============================================================================
set out [open $::env(ECO_CONES) w]
dict for {name source} $nets { puts $out [list net $name {*}$source] }
dict for {name inst} $cone {
    puts $out [list cell $name [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        puts $out [list conn $name [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
}
foreach inst $sinks {
    puts $out [list sink [$inst getName] [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        puts $out [list sinkpin [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        puts $out [list sinkout [$inst getName] [[$iterm getMTerm] getName]]
    }
}
close $out
puts "cone record: [llength $sinks] registers and macros, [dict size $cone] cells in their cones, [dict size $nets] nets"
