# -----------------------------------------------------------------------------
# eco_netlist.tcl
# Functional patch of a routed layout from a netlist
# -----------------------------------------------------------------------------
# The layout tool proves which nets of the routed design still carry the
# signals of the new netlist, keeps their cells, and brings in the gates of
# the new netlist for the rest (update_netlist). New cells stand near their
# fan-in but off the row grid, and the wires of every changed net are taken
# out. A flow on OpenROAD alone would copy the changed registers' fan-in
# cones from the new netlist by odb and sweep the gates left without load.

# Takes the netlist onto the loaded design and returns the count of nets
# whose pins changed.
proc eco_take_netlist {netlist} {
    update_netlist $netlist
}
