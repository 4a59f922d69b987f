# ============================================================================
# check_flat.tcl : port groups of the flat top at one corner
# ============================================================================

source flow/common/flat_design.tcl
source flow/views/check_paths.tcl
