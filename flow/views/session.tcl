# ============================================================================
# session.tcl : final layout of one level at one corner
# ============================================================================

set level  $::env(VIEWS_LEVEL)
set source $::env(VIEWS_SOURCE)
set_thread_count $::env(THREADS)
read_db $source/final.odb

set physical 0
set corners $::env(VIEWS_CORNER)
source flow/common/platform.tcl

# The top reads each slice through the slice's own timing view.
if {$level eq "ofb_top"} {
    read_liberty $::env(VIEWS_SLICE_LIB)
}

read_spef $source/final.spef
