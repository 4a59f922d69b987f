# ============================================================================
# cts.tcl : clock trees of ofb_top and timing repair
# ============================================================================

source flow/top/setup.tcl
source $::env(FLOW_SETTINGS)

read_db $build/place.odb
read_sdc $top_sdc
source $::env(LAYOUT_HOOKS)
stage_repair_settings top cts
top_wire_values
set_max_transition 100 [all_outputs]
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The slices' clock pins count with the insertion delay of their own trees,
# so the top's registers hang later on the tree by that depth. The tool's
# own options of the tree builder come from the flow's settings.
set tree_options {}
if {[info exists ::env(TOP_CTS_OPTIONS)]} {
    set tree_options $::env(TOP_CTS_OPTIONS)
}

# The structure is a setting of the flow (TOP_CLOCK_STRUCTURE): branches,
# where each slice's clock pin and the repeaters that its outputs feed share
# one branch (clock_branches.tcl), or tool, the tree builder's own tree.
if {![info exists ::env(TOP_CLOCK_STRUCTURE)] || $::env(TOP_CLOCK_STRUCTURE) ni {branches tool}} {
    error "cts: TOP_CLOCK_STRUCTURE is branches or tool; run the stages through make"
}
set clock_structure $::env(TOP_CLOCK_STRUCTURE)
if {$clock_structure eq "branches"} {
    source flow/top/clock_branches.tcl
    insert_slice_branches $build/cts_branches.txt
    detailed_placement
}

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -sink_clustering_enable {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The slice's flops come top_slice_clock_ps after its pin at SS (a setting
# of the outline): the mean of its view's minimum and maximum clock tree
# paths at the smallest slew. A slice that would come more than 12 ps after
# its branch's registers, about half the delay of the leaf in front of its
# pin, loses that leaf, where the outline settings ask for the trim
# (top_branch_trim).
# The arrival is a number in the settings, or "view": read from the
# slice's SS view as it stands.
proc slice_view_clock_ps {lib} {
    set text [read [set handle [open $lib]]]
    close $handle
    set paths {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\[^v\]*values\\(\"(\[0-9.\]+)," $text -> first]} {
            error "cts: no ${kind}_clock_tree_path in $lib"
        }
        lappend paths $first
    }
    return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}
if {$top_slice_clock_ps eq "view"} {
    set top_slice_clock_ps [slice_view_clock_ps $::env(SLICE_LIB_SS)]
    puts [format "cts: slice flops %.2f ps after the slice pin, from %s" $top_slice_clock_ps $::env(SLICE_LIB_SS)]
}
if {$clock_structure eq "branches" && $top_branch_trim} {
    trim_slice_branches $build/cts_branch_trim.txt $top_slice_clock_ps 12.0
    estimate_parasitics -placement
}

# Port budgets count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree figures before repair, slow corner
# ----------------------------------------------------------------------------

# Slice pins are read at the pin. The slice's own tree adds its insertion
# delay behind them.
set clock_scene     slow
set insertion_limit 650.0
set skew_limit      120.0
foreach clock_name {core_clk hclk} {
    set clock_report $build/cts_${clock_name}_before_repair.txt
    if {[catch {source flow/common/clock_report.tcl} message]} {
        puts "cts: $message"
    }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold is not repaired here. Placement parasitics leave the clock wires
# unknown, and hold is repaired where they are known: a little after global
# routing (route.tcl) and in full on the extracted layout (eco.tcl).
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
foreach clock_name {core_clk hclk} {
    set clock_report $build/cts_${clock_name}.txt
    if {[catch {source flow/common/clock_report.tcl} message]} {
        puts "cts: $message"
    }
}

report_worst_slack -max -digits 1  > $build/cts_timing.txt
report_worst_slack -min -digits 1 >> $build/cts_timing.txt
report_tns -digits 1              >> $build/cts_timing.txt
report_design_area                >> $build/cts_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $build/cts_hold.txt

write_db  $build/cts.odb
write_def $build/cts.def
