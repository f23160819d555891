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
# Hold repair alone loads SS and FF together.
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

# Several corners in one session, for hold repair: each library is read
# for its own corner, and the SRAM views, which are typical only, for all.
proc read_slice_libs_corners {nldm corners} {
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
        foreach vt {LVT SLVT} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty -corner $corner $nldm/fakeram_256x64.lib
        read_liberty -corner $corner $nldm/fakeram_256x128.lib
    }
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
# A stage behind the clock tree sets ::clock_tree_built before it loads, so
# that the port budgets count from the registers' mean clock arrival.
proc load_slice_stage {platform nldm corner db} {
    read_slice_lefs $platform
    if {[llength $corner] > 1} {
        read_slice_libs_corners $nldm $corner
    } else {
        read_slice_libs $nldm $corner
    }
    read_db $db
    bar_slice_cells
    read_sdc $::env(SLICE_SDC)
    source $platform/setRC.tcl
}

# -----------------------------------------------------------------------------
# Stage report
# -----------------------------------------------------------------------------
# Slack of each loaded corner, clock spread, limits, then the cell count,
# area and Vt mix without taps, fillers and macros.
proc report_slice_stage {report} {
    report_worst_slack -max -digits 1 > $report
    report_tns -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -min -digits 1 >> $report
    foreach scene [sta::scenes] {
        report_checks -scenes [$scene name] -path_delay min_max -format slack_only -digits 1 >> $report
    }
    report_clock_skew -digits 1 >> $report
    report_clock_skew -hold -digits 1 >> $report
    report_clock_latency -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set counts {L 0 SL 0 other 0}
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {![regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> vt]} { set vt other }
        dict incr counts $vt
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    set out [open $report a]
    puts $out [format "cells %d  area %.1f um2  LVT %d  SLVT %d (%.1f %%)  other %d" $cells $area \
        [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts other]]
    close $out
}

proc save_slice_stage {out_dir name} {
    write_db      $out_dir/$name.odb
    write_def     $out_dir/$name.def
    write_verilog $out_dir/$name.v
}
