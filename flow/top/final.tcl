# ============================================================================
# final.tcl : extraction, timing and hand-off views of ofb_top
# ============================================================================

source flow/top/setup.tcl
source $::env(FLOW_SETTINGS)

read_db $build/eco.odb
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
top_wire_values

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db      $build/final.odb
write_def     $build/final.def
write_verilog $build/final.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which serves both corners. The
# extraction is that of setup.tcl's top_extract.
set_extraction_rules_file $platform/rcx_patterns.rules
top_extract $build/final.def $build/final.spef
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

set clock_scene     slow
set insertion_limit 650.0
set skew_limit      120.0
foreach clock_name {core_clk hclk} {
    set clock_report $build/final_${clock_name}.txt
    if {[catch {source flow/common/clock_report.tcl} message]} {
        puts "final: $message"
    }
}
