# ============================================================================
# clock_measure.tcl : clock power and read return hold margin of a trial
# ============================================================================
# Run by clock_trials.sh in a timing session of its own for one corner, with
# the environment of flat_design.tcl and MEASURE_OUT. At TT it writes the
# power of the clock network (the tool's default activity, the same in
# every trial); at FF the worst hold slack into return repeater 1 of each
# slice, which captures the slice's rd_data.

source flow/common/flat_design.tcl
set out [open $::env(MEASURE_OUT) w]

if {$corner eq "TT"} {
    with_output_to_variable text {
        report_power -digits 6
    }
    if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "clock_measure: no Clock row in the power report"
    }
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> - - - all]} {
        error "clock_measure: no Total row in the power report"
    }
    puts $out [format "clock_power_mw %.3f" [expr {$total * 1e3}]]
    puts $out [format "total_power_mw %.3f" [expr {$all * 1e3}]]
} else {
    set worst ""
    foreach index {0 1 2 3 4 5 6 7} {
        set pins [get_pins -quiet "g_slice\\\[$index\\\].u_return_pipe.return_first*/D"]
        if {[llength $pins] == 0} {
            error "clock_measure: no return repeater 1 of slice $index"
        }
        set slack [get_property [lindex [find_timing_paths -path_delay min -to $pins] 0] slack]
        puts $out [format "return_hold_ps slice %d %.1f" $index $slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts $out [format "return_hold_ps worst %.1f" $worst]
}
close $out
