# ============================================================================
# slice_ports.tcl : slack of a routed slice from its input groups
# ============================================================================
# Run in a timing session with SLICE_BUILD (a trial's slice build) and
# PORTS_OUT. The final database and SPEF are timed as final.tcl times them,
# and the worst setup slack at SS from the tributary inputs and from cfg_*
# is written in ps.

set build $::env(SLICE_BUILD)
foreach file {final.odb final.spef} {
    if {![file exists $build/$file]} {
        error "slice_ports: $build/$file is missing"
    }
}
read_db $build/final.odb
set physical 0
set corners {SS FF}
source flow/common/platform.tcl
set ::clock_tree_built 1
read_sdc constraints/ofb_slice.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}

set out [open $::env(PORTS_OUT) w]
foreach {group ports} {trib {trib_valid trib_data[*] trib_sof trib_mfs} cfg {cfg_*}} {
    set paths [find_timing_paths -from [get_ports $ports] -path_delay max -corner SS -sort_by_slack]
    if {[llength $paths] == 0} {
        error "slice_ports: no timed path from $group"
    }
    puts $out [format "%s_setup_ps %.1f" $group [get_property [lindex $paths 0] slack]]
}
close $out
