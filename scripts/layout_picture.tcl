# -----------------------------------------------------------------------------
# layout_picture.tcl
# Small picture of a placed level from its DEF
# -----------------------------------------------------------------------------
# PICTURE_LEFS lists the views, technology first, PICTURE_DEF the layout and
# PICTURE_PNG the picture.

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: the supply straps would hide the floorplan.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names true} \
    -display_option [list "Heat Maps/Placement Density" true] \
    $::env(PICTURE_PNG)
