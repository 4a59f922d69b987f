#!/usr/bin/env tclsh
# ============================================================================
# check_sdc.tcl : stand-alone reading of a written SDC
# ============================================================================
# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------
set file [lindex $argv 0]
set handle [open $file]
set text [read $handle]
close $handle

# Comment lines are left out, since a tool names itself in its header.
set problems {}
set commands [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*#}] \n]
foreach pattern {{(^|[;[])\s*source\M} {::env} {\$env\(}} {
    if {[regexp -line -- $pattern $commands line]} {
        lappend problems "line matches '$pattern': [string range $line 0 80]"
    }
}

set sdc_commands {
    current_design create_clock create_generated_clock set_clock_uncertainty
    set_propagated_clock set_clock_latency set_clock_transition set_clock_groups
    set_input_delay set_output_delay set_case_analysis set_false_path
    set_max_delay set_min_delay set_multicycle_path set_timing_derate
    set_driving_cell set_load set_input_transition set_max_transition
    set_max_capacitance set_max_fanout set_disable_timing set_units
    set_logic_zero set_logic_one set_dont_touch set_operating_conditions
    set_wire_load_model set_wire_load_mode set_fanout_load
}
set object_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks}

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
# Every SDC command only counts its calls here, so a variable, a sourced file
# or any other command stops the reading with an error.
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
    $reader hide $command
}
$reader expose expr
$reader expose list
set counts {}
proc count {name args} {
    global counts
    dict incr counts $name
    return ""
}
proc object {name args} {
    return [list $name {*}$args]
}
foreach command $sdc_commands {
    interp alias $reader $command {} count $command
}
foreach command $object_commands {
    interp alias $reader $command {} object $command
}

if {[catch {$reader eval $text} message]} {
    lappend problems "does not read alone: $message"
}

dict for {command count} $counts {
    puts [format "sdc %-24s %6d" $command $count]
}
foreach problem $problems {
    puts "sdc problem: $problem"
}
if {[dict size $counts] == 0} {
    puts "sdc problem: no command read"
    exit 1
}
exit [expr {[llength $problems] > 0}]
