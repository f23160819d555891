# -----------------------------------------------------------------------------
# extract.tcl
# Router's extraction of a layout that still has faults
# -----------------------------------------------------------------------------
# The layout tool's default extraction keeps no parasitics once the layout
# has a short or an open. Its -for_timing mode only warns of them and keeps
# grounded capacitance, which serves timing of a first, unclean route.
proc extract_routed {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
