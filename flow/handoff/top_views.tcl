# -----------------------------------------------------------------------------
# top_views.tcl
# Top parasitics and timing view of one corner
# -----------------------------------------------------------------------------
set corner   $::env(HANDOFF_CORNER)
set out_dir  $::env(HANDOFF_OUT)
set log_dir  $::env(HANDOFF_LOGS)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# =============================================================================
# Parasitics
# =============================================================================
# The top is extracted through the hook, which keeps grounded parasitics of
# a layout that still has opens or shorts where the default keeps none.
source $::env(EXTRACT_HOOK)
extract_routed $platform/rcx_patterns.rules
write_spef $out_dir/cbc_top_$corner.spef

# =============================================================================
# Timing view
# =============================================================================
# The constraints are read without set_driving_cell, because the timing model
# would count the clock port's driver into every arc. The SPEF is read after
# them so that the port loads of the SDC are timed with it.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $platform/setRC.tcl
read_spef $out_dir/cbc_top_$corner.spef

set report $log_dir/top_views_$corner.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_parasitic_annotation >> $report

write_timing_model -library_name cbc_top_$corner -cell_name cbc_top $out_dir/cbc_top_$corner.lib
