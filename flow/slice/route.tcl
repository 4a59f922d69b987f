# ============================================================================
# route.tcl : global route, repair and detailed route, M1 to M6
# ============================================================================

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)
read_db $build/cts.odb
set physical 0
set corners {SS FF}
source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set ::clock_tree_built 1
read_sdc constraints/ofb_slice.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
source $::env(LAYOUT_HOOKS)
stage_repair_settings slice route

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A quarter of every layer is held back for the detailed router's vias and
# pin access, as the cell rows of ASAP7 need. The guides of this first
# route are kept for the congestion figures.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file $build/route_congestion.rpt -guide_file $build/route_first.guide -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# The SDC is read again on these parasitics, so that the port budgets count
# from the register nearest the mean clock arrival of the routed tree.
estimate_parasitics -global_routing
read_sdc constraints/ofb_slice.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------
# Fill goes in before the router, whose wires would otherwise break spacing
# to the decap cells' M1.
filler_placement $fillers
global_connect

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
if {![design_is_routed]} {
    error "route: unrouted nets remain"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $build/route.odb
write_def $build/route.def
