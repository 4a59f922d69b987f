# ============================================================================
# liberty.tcl : timing view of the top at one corner
# ============================================================================

source flow/views/session.tcl

set ::clock_tree_built 1
read_sdc $::env(VIEWS_TIMING_SDC)
set_propagated_clock [all_clocks]

# A port load set after the parasitics is timed only once they are read again.
read_spef $source/final.spef

set corner [string tolower $::env(VIEWS_CORNER)]
write_timing_model -library_name ${level}_$corner -cell_name $level $::env(VIEWS_OUT)
