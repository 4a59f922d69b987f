# ============================================================================
# picture.tcl : PNG of a routed DEF with its signal wires
# ============================================================================

source flow/common/kit_lefs.tcl
if {[info exists ::env(PICTURE_LEF)]} {
    read_lef $::env(PICTURE_LEF)
}
read_def $::env(PICTURE_DEF)

# Signal and clock wires over the cells. The supply grid, fill and tracks
# are left out, since at this scale they cover everything else.
set block   [ord::get_db_block]
set microns [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$microns / $::env(PICTURE_WIDTH)}] \
    -display_option {Tracks/* false} \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/* true} -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)
