# ============================================================================
# final.tcl : views, extraction and timing of a metal revision
# ============================================================================

source flow/top/setup.tcl
source $::env(FLOW_SETTINGS)
source flow/common/kit_lefs.tcl
source $::env(METAL_EDITS)
read_lef $::env(SLICE_LEF)
read_def $build/final.def
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
top_wire_values

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
if {![design_is_routed]} {
    error "final: the revision's layout has unrouted nets"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db      $build/final.odb
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

set_extraction_rules_file $platform/rcx_patterns.rules
file copy -force $build/final.def $build/final_extract.def
top_extract $build/final_extract.def $build/final.spef
read_spef  $build/final.spef
read_sdc   $top_sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1  > $build/final_timing.txt
report_worst_slack -min -digits 1 >> $build/final_timing.txt
report_tns -digits 1              >> $build/final_timing.txt
report_design_area                >> $build/final_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $build/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt

# Paths through the spare cells that the revision uses, both corners
set used {}
foreach edit $metal_edits {
    set name [lindex $edit 0]
    if {[string match spare_* $name] && $name ni $used} {
        lappend used $name
    }
}
set spare_pins [get_pins -of_objects [get_cells $used] -filter "direction == output"]
foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -through $spare_pins -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 > $build/metal_setup_$corner.txt
    report_checks -path_delay min -corner $corner -through $spare_pins -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 1 > $build/metal_hold_$corner.txt
}
report_checks -path_delay max -through $spare_pins -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build/metal_paths.txt
report_checks -path_delay min -through $spare_pins -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 >> $build/metal_paths.txt
