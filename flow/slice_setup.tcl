# -----------------------------------------------------------------------------
# slice_setup.tcl
# Slice libraries, layer values and stage paths
# -----------------------------------------------------------------------------
# Sourced by every slice stage. The make fragment passes the paths.

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm     $platform/lib/NLDM
set out_dir  $::env(SLICE_BUILD)
set corner   [expr {[info exists ::env(SLICE_CORNER)] ? $::env(SLICE_CORNER) : "SS"}]

set_thread_count $::env(FLOW_THREADS)

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
proc read_slice_lefs {platform} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $platform/lef/fakeram_256x128.lef
}

# -----------------------------------------------------------------------------
# Timing views
# -----------------------------------------------------------------------------
# One corner a session: SS for the flow, FF and TT only for their views.
# Flops, latches and clock gates are LVT alone, so SLVT needs no SEQ view
# (the PDK has none at TT).
proc read_slice_libs {nldm corner} {
    read_liberty $nldm/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
    foreach vt {LVT SLVT} {
        read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $nldm/fakeram_256x64.lib
    read_liberty $nldm/fakeram_256x128.lib
}

# The same bars as in synthesis: no flop without a scan twin, and no SLVT
# flop, latch or clock gate.
proc bar_slice_cells {} {
    set_dont_use {
        DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*
        DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL
    }
}

# -----------------------------------------------------------------------------
# Stage database
# -----------------------------------------------------------------------------
proc load_slice_stage {platform nldm corner db} {
    read_slice_lefs $platform
    read_slice_libs $nldm $corner
    read_db $db
    bar_slice_cells
    read_sdc $::env(SLICE_SDC)
    source $platform/setRC.tcl
}

proc save_slice_stage {out_dir name} {
    write_db      $out_dir/$name.odb
    write_def     $out_dir/$name.def
    write_verilog $out_dir/$name.v
}
