# ============================================================================
# check_view.tcl : port groups of the top's timing view in a wrapper
# ============================================================================

set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(CHECK_LIB)
read_verilog $::env(CHECK_WRAPPER)
link_design views_wrapper
read_sdc $::env(CHECK_WRAPPER_SDC)

source flow/views/check_paths.tcl
