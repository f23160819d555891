# -----------------------------------------------------------------------------
# slice_scanless_netlist.tcl
# Stage netlist without scan outputs, for equivalence
# -----------------------------------------------------------------------------
# The RTL drives scan_out with constants and the layout with the chains, so
# the equivalence check compares the netlist without these ports.
source [file join [file dirname [info script]] slice_setup.tcl]
read_slice_lefs $platform
read_db $::env(SLICE_CHECK_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        $bterm disconnect
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(SLICE_SCANLESS_NETLIST)
