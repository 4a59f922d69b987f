# ============================================================================
# place.tcl : placement, scan stitch and timing repair
# ============================================================================

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)
read_db $build/floorplan.odb
set physical 0
set corners {SS FF}
source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
read_sdc constraints/ofb_slice.sdc

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
source $::env(LAYOUT_HOOKS)
stage_repair_settings slice place

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A draw of the placer's own, where the outline settings name one
set seed_option {}
if {[info exists slice_place_seed]} {
    set seed_option [list -random_seed $slice_place_seed]
}
global_placement -timing_driven -routability_driven -density $slice_density {*}$seed_option

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Where the outline settings ask for them (spare_groups_slice), groups of
# spare cells go over the rows of the core, where the first placement put
# the logic, before the chains are stitched (spares.tcl). Their flops take
# the core clock and join the chains like any other.
if {[info exists spare_groups_slice]} {
    source flow/common/spares.tcl
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set clock_net [[$block findBTerm core_clk] getNet]
    proc slice_spare_clock {x y} { return $::clock_net }
    spares_insert spare_s $spare_groups_slice \
        [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] slice_spare_clock \
        [[$block findBTerm scan_en] getNet] $build/spares_plan.txt
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Stitched on the first placement, then placed again so that the chain
# wires pull their flops no further than the logic does.
set chain_count 4
set scan_in     scan_in
set scan_out    scan_out
set sync_first  {*first_stage*}
set chain_file  $build/scan_chains.txt
source flow/common/scan_stitch.tcl

global_placement -timing_driven -routability_driven -density $slice_density -incremental {*}$seed_option

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
set keep_port_nets $slice_keep_port_nets
# Where the outline settings ask for it (keep_port_nets), each port's buffer
# is held at its pin and its net is kept from repair (port_buffers.tcl).
if {$keep_port_nets} {
    source flow/common/port_buffers.tcl
    keep_port_buffers {}
    detailed_placement
}
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair, ideal clock
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $build/place_hold.txt
report_wns > $build/place_summary.txt
report_tns >> $build/place_summary.txt
report_worst_slack -max >> $build/place_summary.txt
report_worst_slack -min >> $build/place_summary.txt
report_design_area >> $build/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.txt

write_db  $build/place.odb
write_def $build/place.def
