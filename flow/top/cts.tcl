# -----------------------------------------------------------------------------
# cts.tcl
# Top clock trees with SRAMs on the register tree
# -----------------------------------------------------------------------------

set ::env(TOP_IN_DB) $::env(TOP_OUT)/4_place.odb
source [file join [file dirname [info script]] stage.tcl]

estimate_parasitics -placement

# =============================================================================
# Trees
# =============================================================================
# The SRAM clock pins stay connected, each behind its own clock gate, and the
# builder balances gate and pin against the registers. Taken off during the
# build and hung back on their gates afterwards, the SRAMs came out about
# 160 ps behind their registers, with ten times the hold repair.
#
# The slice clock pins are sinks with the insertion delay of the slice view,
# so the builder clocks them early by the slice's own tree.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew -apply_ndr none

detailed_placement
check_placement
global_connect

# =============================================================================
# Report
# =============================================================================
# Arrivals and skew only. Slack is reported by the repair stage, which reads
# the constraints with the port budgets counted from the built tree.
estimate_parasitics -placement
file mkdir $out_dir/reports
set report $out_dir/reports/cts.rpt
file delete $report
report_clock_arrivals $report
report_clock_skew -setup -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
report_cts -out_file $out_dir/reports/cts_tree.rpt

save_stage 5_1_cts
