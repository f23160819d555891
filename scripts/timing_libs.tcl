# -----------------------------------------------------------------------------
# timing_libs.tcl
# Cell and SRAM Liberty of one corner
# -----------------------------------------------------------------------------
# Needs corner and nldm set by the sourcing script.

foreach vt {LVT RVT SLVT} {
    foreach kind {INVBUF_%_C_nldm_220122.lib.gz AO_%_C_nldm_211120.lib.gz
                  OA_%_C_nldm_211120.lib.gz SIMPLE_%_C_nldm_211120.lib.gz} {
        set name [string map [list % $vt C $corner] $kind]
        read_liberty $nldm/asap7sc7p5t_$name
    }
    set seq $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if {[file exists $seq]} {
        read_liberty $seq
    }
}
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram_256x128.lib
