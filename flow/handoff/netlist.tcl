# -----------------------------------------------------------------------------
# netlist.tcl
# Hand-off netlists of a final database
# -----------------------------------------------------------------------------
read_db $::env(HANDOFF_DB)

# Physical-only masters
# Fillers, taps and decaps have supply pins alone and no timing view, so the
# logical netlist leaves them out and only the netlist with supplies keeps them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
if {![llength $physical]} { error "netlist: no physical-only master in the database" }

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
