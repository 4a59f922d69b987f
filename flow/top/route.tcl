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
