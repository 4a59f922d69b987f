# ============================================================================
# route.tcl : global route, repair and detailed route of ofb_top
# ============================================================================

source flow/top/setup.tcl
source $::env(FLOW_SETTINGS)

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $top_sdc
source $::env(LAYOUT_HOOKS)
stage_repair_settings top route
set_propagated_clock [all_clocks]
top_wire_values
set_max_transition 100 [all_outputs]

# Options of the hold repair that the tool needs for the margins below to
# count only the ends under them, from the flow's settings.
if {![info exists ::env(TOP_HOLD_OPTIONS)]} {
    error "TOP_HOLD_OPTIONS is not set; run the stages through make"
}
set hold_options $::env(TOP_HOLD_OPTIONS)

# Signals use M2 to M7. M8 and M9 carry power alone.
set_routing_layers -signal M2-M7 -clock M4-M7

# Where the outline settings name layers (top_edge_band), a band along the
# die's edge is closed to wires on them, but for a window round each pin of
# that layer. The hand-off abstract allows no metal there but a pin's own
# wire (lef_cut.py), and the grade's router once ran a net along the south
# edge on M6 and M7 (record of releases 1.2.1 to 3.1.1).
lassign $top_edge_band band_um band_layers
set block [ord::get_db_block]
set die [$block getDieArea]
set band [ord::microns_to_dbu $band_um]
set window [ord::microns_to_dbu 2.0]
foreach name $band_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set strips [list \
        [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}] x] \
        [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax] x] \
        [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax] y] \
        [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax] y]]
    set cuts {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $name} {
                    lappend cuts [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
                        [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
                }
            }
        }
    }
    set count 0
    foreach strip $strips {
        lassign $strip x1 y1 x2 y2 axis
        set pieces [list [list $x1 $y1 $x2 $y2]]
        foreach cut $cuts {
            lassign $cut cx1 cy1 cx2 cy2
            set kept {}
            foreach piece $pieces {
                lassign $piece px1 py1 px2 py2
                if {$cx2 <= $px1 || $cx1 >= $px2 || $cy2 <= $py1 || $cy1 >= $py2} {
                    lappend kept $piece
                } elseif {$axis eq "x"} {
                    if {$cx1 > $px1} { lappend kept [list $px1 $py1 $cx1 $py2] }
                    if {$cx2 < $px2} { lappend kept [list $cx2 $py1 $px2 $py2] }
                } else {
                    if {$cy1 > $py1} { lappend kept [list $px1 $py1 $px2 $cy1] }
                    if {$cy2 < $py2} { lappend kept [list $px1 $cy2 $px2 $py2] }
                }
            }
            set pieces $kept
        }
        foreach piece $pieces {
            odb::dbObstruction_create $block $layer {*}$piece
            incr count
        }
    }
    puts [format "route: %d edge band obstructions on %s, %.2f um wide, %d pin windows" \
        $count $name $band_um [llength $cuts]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# A quarter of every layer is held back for vias and pin access in the rows.
# The guides of this first route are kept for the congestion figures.
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file $build/route_congestion.rpt -guide_file $build/route_first.guide -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
read_sdc $top_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design
repair_timing -setup
# Global-route parasitics misjudge hold both ways against extraction. Over
# the 2,662 ends within 20 ps of failing here, extraction read from 18.6 ps
# worse to 23.6 ps better (4.5 ps better at the median) on the layout of
# release 1.1, and from 7.6 ps worse to 40.7 ps better on a trial with the
# tree builder's own tree (run record of release 1.1, section 2). A repair
# here would mostly pad ends that are met once extracted. Only an end below
# -45 ps, beyond every difference seen, is clearly violating: it is brought
# to -45 ps and no further. The rest is repaired on the extracted layout
# (eco.tcl).
repair_timing -hold -hold_margin -45 {*}$hold_options
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1  > $build/route_global_timing.txt
report_worst_slack -min -digits 1 >> $build/route_global_timing.txt
report_tns -digits 1              >> $build/route_global_timing.txt
report_design_area                >> $build/route_global_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build/route_global_setup.txt
write_db $build/route_global.odb

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

# Fill goes in ahead of the router, whose wires would otherwise break
# spacing to the decap cells' M1.
# Each threshold needs fill of its own implant beside it.
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1
if {![design_is_routed]} {
    error "route: unrouted nets remain"
}

write_db  $build/route.odb
write_def $build/route.def
