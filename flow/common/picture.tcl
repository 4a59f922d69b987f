# ============================================================================
# picture.tcl : PNG of a placed or routed DEF
# ============================================================================
# openroad -exit picture.tcl, with QT_QPA_PLATFORM=offscreen and PICTURE_DEF,
# PICTURE_PNG and PICTURE_WIDTH (pixels) in the environment.

source flow/common/kit_lefs.tcl
read_def $::env(PICTURE_DEF)

# Cells and macros only: wires, tracks and the supply grid hide the placement
# at this size. The display controls are given to save_image, since outside
# the GUI they can't be set otherwise, and it needs an explicit resolution.
set block [ord::get_db_block]
set microns [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$microns / $::env(PICTURE_WIDTH)}] \
    -display_option {Layers/* false} -display_option {Tracks/* false} \
    -display_option {Nets/* false} -display_option {Instances/* true} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)
