# -----------------------------------------------------------------------------
# eco.tcl
# Router's own repairs of a routed layout, for the ECO stage
# -----------------------------------------------------------------------------
# The layout tool mends the router's markers in place (finish_route), and
# repairs timing and limits on extracted parasitics, with the touched nets
# routed and extracted again each round (repair_routed_timing). A flow on
# OpenROAD alone would take incremental global route, wire removal on the
# touched nets and detailed_route in their place.

# Mends the router's markers and returns the count that remains.
proc eco_mend_route {} {
    finish_route -verbose
}

# Timing and limit repair on the routed wires, with extraction that keeps
# parasitics of a layout that still has faults.
proc eco_repair_routed {rules setup_margin hold_margin rounds} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -for_timing -ext_model_file $rules]
}
