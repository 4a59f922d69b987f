# ============================================================================
# flat_classes.tcl : flat slack of both levels by class of path
# ============================================================================

source flow/common/flat_design.tcl

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A path's class comes from its start and end names, the first rule that
# matches deciding. Names inside a slice start with its instance name.
set slice_prefix {g_slice\[[0-9]+\]\.u_slice/}

proc unit_of {name} {
    global slice_prefix
    if {[regexp "^${slice_prefix}(.*)$" $name -> inner]} {
        switch -regexp -- $inner {
            {^u_ingress\.}                         { return slice_ingress }
            {^u_frame_buffer\.capture_}            { return slice_read }
            {^u_frame_buffer\.syndrome}            { return slice_syndrome }
            {^u_frame_buffer\.(rd_data|st_ecc_)}   { return slice_correction }
            {^u_frame_buffer\.}                    { return slice_frame_buffer }
            {^u_(even|odd|check)\.u_macro}         { return slice_macro }
            {^u_oh_gen\.}                          { return slice_oh_gen }
            default                                { return slice_other }
        }
    }
    switch -regexp -- $name {
        {^u_return_pipe\.}   { return return_pipe }
        {^g_slice\[[0-9]+\]\.u_return_pipe\.} { return return_pipe }
        {^u_xbar\.}          { return xbar }
        {^u_line_out\.}      { return line_out }
        {^u_sequencer\.}     { return sequencer }
        {^u_ahb_regs\.}      { return ahb_regs }
        {^u_cfg_agent\.}     { return cfg_agent }
        {^(trib_|line_|h|scan_|core_rst_n|test_mode)} { return port }
        default              { return top_other }
    }
}

proc class_of {start end start_clock end_clock} {
    global mode
    set from [unit_of $start]
    set to   [unit_of $end]
    if {$mode eq "shift"} {
        return scan
    }
    if {[string match trib_ready* $end]} {
        return trib_ready
    }
    if {[string match trib_* $start]} {
        return trib_inputs
    }
    if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
        return register_port_crossing
    }
    if {$from eq "cfg_agent" && [string match slice_* $to]} {
        return cfg_to_slices
    }
    if {$from eq "top_other" && [string match slice_* $to]} {
        return rst_n_to_slices
    }
    if {[string match slice_* $from] && ![string match slice_* $to]} {
        return slice_to_top
    }
    if {![string match slice_* $from] && [string match slice_* $to]} {
        return top_to_slice
    }
    if {$to eq "port"} {
        return "${from}_to_port"
    }
    return $to
}

# ----------------------------------------------------------------------------
# One path to each end
# ----------------------------------------------------------------------------
proc clock_name {clock} {
    if {$clock eq ""} {
        return ""
    }
    return [get_name $clock]
}

set out [open $::env(FLAT_OUT) w]
set checks {min}
if {$corner eq "SS"} {
    set checks {max min}
}
foreach side $checks {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint -sort_by_slack]
    set table {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set start_clock [clock_name [get_property $path startpoint_clock]]
        set end_clock   [clock_name [get_property $path endpoint_clock]]
        set class [class_of $start $end $start_clock $end_clock]
        if {![dict exists $table $class]} {
            dict set table $class [list 0 0 $slack $start $end]
        }
        lassign [dict get $table $class] ends failing worst worst_start worst_end
        incr ends
        if {$slack < 0.0} {
            incr failing
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_start $start
            set worst_end $end
        }
        dict set table $class [list $ends $failing $worst $worst_start $worst_end]
    }
    if {[dict size $table] == 0} {
        error "flat_classes: no timed path for $check in $mode $corner"
    }
    foreach class [lsort [dict keys $table]] {
        lassign [dict get $table $class] ends failing worst worst_start worst_end
        puts $out [format "%-6s %-3s %-5s %-24s ends %6d  failing %5d  worst %8.1f ps  %s -> %s" \
                       $mode $corner $check $class $ends $failing [expr {$worst * 1.0}] $worst_start $worst_end]
    }
}
close $out
