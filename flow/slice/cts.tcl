# ============================================================================
# cts.tcl : slice clock tree from the centre pin, and timing repair
# ============================================================================

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)
read_db $build/place.odb
set physical 0
set corners {SS FF}
source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
read_sdc constraints/ofb_slice.sdc

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
source $::env(LAYOUT_HOOKS)
stage_repair_settings slice cts

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree reaches about 90 um north and south of the pin. The strongest SLVT
# buffers keep its insertion delay inside the slice's share of the cap.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Port budgets count from the mean clock arrival once the tree is built. The
# SDC is read again on the tree's parasitics, so that its reference register
# is the one nearest the mean there, as at sign-off.
set ::clock_tree_built 1
read_sdc constraints/ofb_slice.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trial tree figures, slow corner
# ----------------------------------------------------------------------------
set clock_name      core_clk
set clock_scene     SS
set clock_report    $build/cts_clock_before_repair.txt
set insertion_limit 250.0
set skew_limit      60.0
if {[catch {source flow/common/clock_report.tcl} message]} {
    puts "cts: $message"
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set clock_report $build/cts_clock.txt
source flow/common/clock_report.tcl

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $build/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/cts_hold.txt
report_wns > $build/cts_summary.txt
report_tns >> $build/cts_summary.txt
report_worst_slack -max >> $build/cts_summary.txt
report_worst_slack -min >> $build/cts_summary.txt
report_design_area >> $build/cts_summary.txt

write_db  $build/cts.odb
write_def $build/cts.def
