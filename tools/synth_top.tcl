# ============================================================================
# synth_top.tcl : gatesyn synthesis of ofb_top
# ============================================================================

set out_dir   [lindex $argv 0]
set slice_lib [lindex $argv 1]
set slice_lef [lindex $argv 2]
set platform  $::env(PLATFORM_DIR)
set threads   [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_*.lib*]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib*]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_*.lib*]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_*.lib*]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
if {$slice_lib ne ""} {
    read_liberty $slice_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$slice_lef ne ""} {
    read_lef $slice_lef
}
flow_source $platform/setRC.tcl

# Scan flops come in after the floorplan, and DFFHQx4 has no scan twin.
# Latches, negative-edge and asynchronous flops have no use in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# RTL_LIST names another file list, such as that of an ECO's patched copy
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]
set sources {}
set includes {}
set list [open $rtl_list]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[string match "+incdir+*" $line]} {
        lappend includes {*}[lrange [split $line +] 2 end]
    } else {
        lappend sources $line
    }
}
close $list

set include_args {}
foreach folder $includes {
    if {$folder ne ""} { lappend include_args -include $folder }
}
read_rtl -top ofb_top -blackbox ofb_slice {*}$include_args {*}$sources

# Registers keep their names and polarity for equivalence and sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/ofb_top.sdc

# Paths between registers get 5% more than the constraints' derate, for
# the scan flops that replace the plain ones in layout.
set_layout_estimate -figures {derate 0.05}

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------

file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

report_results                 > $out_dir/synth_results.txt
report_estimate -path_count 4  > $out_dir/synth_estimate.txt
report_cell_usage              > $out_dir/synth_cells.txt
report_checks -path_count 20   > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
