# -----------------------------------------------------------------------------
# slice_finish.tcl
# Slice filler, layout checks and final database
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] slice_setup.tcl]
set ::clock_tree_built 1
load_slice_stage $platform $nldm $corner $out_dir/5_2_route.odb

set block [ord::get_db_block]
set faults {}

# -----------------------------------------------------------------------------
# Filler
# -----------------------------------------------------------------------------
# Plain fillers only, in both Vt flavours so that a gap beside an SLVT cell
# keeps its implant. They carry nothing but the rails and cannot break
# spacing to the routed wires, as decap cells can.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

if {[catch {check_placement -verbose} message]} {
    lappend faults "placement: $message"
}

# -----------------------------------------------------------------------------
# SRAM supply via pads
# -----------------------------------------------------------------------------
# The SRAM grid's via4-5 arrays take the M4 supply bar's full height (96 nm,
# two cuts). The top's DRC does not draw the pins of the SRAMs inside a
# slice copy, so there each pad stands alone, and 96 nm is an even multiple
# of M4's minimum width (1,900 M4.W.3 markers in top_signoff_005). Each such
# array is replaced by a single cut whose M4 and M5 pads are three minimum
# widths (72 nm) tall and lie inside the bar and the strap, so the pad is
# legal with or without the bar beside it. The change removes metal only.
proc sram_via_pads {block} {
    set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set m4_min [expr {round(0.024 * $dbu)}]
    set pad    [expr {3 * $m4_min}]
    set single_vias {}
    foreach via [$block getVias] {
        if {![$via hasParams]} continue
        set params [$via getViaParams]
        if {[[$params getBottomLayer] getName] ne "M4"} continue
        set rows   [$params getNumCutRows]
        set height [expr {2 * [$params getYBottomEnclosure] + $rows * [$params getYCutSize] \
                          + ($rows - 1) * [$params getYCutSpacing]}]
        if {$height % (2 * $m4_min) != 0} continue
        set name [format "via4_5_%d_%d_1_1_pad" [$params getXCutSize] $pad]
        set single [$block findVia $name]
        if {$single eq "NULL"} {
            set enclosure [expr {($pad - [$params getYCutSize]) / 2}]
            set single [odb::dbVia_create $block $name]
            $single setViaGenerateRule [$via getViaGenerateRule]
            $params setNumCutRows 1
            $params setYBottomEnclosure $enclosure
            $params setYTopEnclosure $enclosure
            $single setViaParams $params
        }
        dict set single_vias [$via getName] $single
    }
    set replaced 0
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL" || ![dict exists $single_vias [$via getName]]} continue
                lassign [$sbox getViaXY] x y
                set shape [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire [dict get $single_vias [$via getName]] $x $y $shape
                incr replaced
            }
        }
    }
    return $replaced
}
set via_pads [sram_via_pads $block]
if {$via_pads == 0} {
    lappend faults "via pads: no SRAM supply via array was found to replace"
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Every tap of the floorplan must still stand where it was placed.
proc tap_places {lines} {
    set places {}
    foreach line $lines {
        if {[regexp {^\s*-\s+(\S+)\s+TAPCELL_\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x y]} {
            dict set places $name [list $x $y]
        }
    }
    return $places
}
set in [open $out_dir/2_1_floorplan.def]
set planned [tap_places [split [read $in] \n]]
close $in
set missing 0
dict for {name place} $planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getLocation] ne $place} { incr missing }
}
if {$missing} {
    lappend faults "taps: $missing of [dict size $planned] floorplan taps are missing or moved"
}

# -----------------------------------------------------------------------------
# Antennas and supplies
# -----------------------------------------------------------------------------
set antennas [check_antennas -report_file $out_dir/reports/antenna.rpt]
if {$antennas != 0} {
    lappend faults "antenna: $antennas violations"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $out_dir/reports/power_grid_$net.rpt} message]} {
        lappend faults "supply: $net grid is not connected ($message)"
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
            lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on its rail"
        }
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_slice_stage $out_dir/reports/finish.rpt
set out [open $out_dir/reports/finish.rpt a]
puts $out "taps [dict size $planned] in place, antenna violations $antennas, SRAM via pads replaced $via_pads"
close $out

if {[llength $faults]} {
    foreach fault $faults { puts "FAULT $fault" }
    error "slice finish: [llength $faults] faults"
}

save_slice_stage $out_dir 6_final
