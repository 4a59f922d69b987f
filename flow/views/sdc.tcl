# ============================================================================
# sdc.tcl : stand-alone constraints of one level and mode
# ============================================================================

source flow/views/session.tcl

# The budgets are placed against the mean clock arrival, so the project's
# constraints are read after the parasitics, as sign-off reads them.
set ::env(SIGNOFF_MODE) $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(VIEWS_OUT)
