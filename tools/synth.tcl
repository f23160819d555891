# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis script for a hardened level
# -----------------------------------------------------------------------------
# Arguments: TOP NETLIST REPORT_DIR SDC THREADS FILE...
# SYNTH_BOXES names modules kept as black boxes, SYNTH_BOX_LIBS their views.

lassign $argv top netlist out_dir sdc threads
set sources [lrange $argv 5 end]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set boxes    [expr {[info exists ::env(SYNTH_BOXES)] ? $::env(SYNTH_BOXES) : {}}]
set box_libs [expr {[info exists ::env(SYNTH_BOX_LIBS)] ? $::env(SYNTH_BOX_LIBS) : {}}]

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# LVT first, so that the time unit and the flops and clock buffers come from
# it. SLVT serves the logic only. The SRAM and black-box views are read last.
foreach vt {LVT SLVT} {
    read_liberty [list \
        $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list $nldm/fakeram_256x64.lib $nldm/fakeram_256x128.lib {*}$box_libs]

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops come in after the
# floorplan, and flops, latches and clock gates stay LVT.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_*
    DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Registers keep their names and polarity, so that the scan swap, the
# equivalence check and the sign-off RTL check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get {cbc_slice rst_n cbc_top {core_rst_n fab_rst_n}} $top]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set box_options {}
foreach box $boxes { lappend box_options -blackbox $box }
read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
write_netlist $netlist
