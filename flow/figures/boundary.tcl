# ============================================================================
# boundary.tcl : slice boundary, return path and hold buffer figures
# ============================================================================

source flow/common/flat_design.tcl

set detail [open $::env(FLAT_DETAIL) w]

proc slice_index {name} {
    if {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice/} $name -> index]} {
        return $index
    }
    return ""
}

proc pin_named {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq $name} {
            return $pin
        }
    }
    error "boundary: [get_full_name $cell] has no pin $name"
}

# Early and late arrival of the rising edge at a clock pin, or of the data
# at a port, whose input delay counts from the clock.
proc rising_arrival {pin} {
    with_output_to_variable text {
        report_arrival -digits 1 $pin
    }
    if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
        error "boundary: no rising arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# The clock pin of the register or macro that a path starts or ends at.
proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return $pin
    }
    set cell [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate name] in {CLK clk}} {
            return $candidate
        }
    }
    error "boundary: no clock pin on the cell of [get_full_name $pin]"
}

# Clock reconvergence credit of a reported path, ps: the late less the early
# arrival over the clock path that launch and capture share. A path without
# the line shares no clock path, or starts at a port.
proc path_crpr {report what} {
    set crpr 0.0
    set found 0
    foreach line [split $report \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
            set crpr [expr {-$value}]
            incr found
        }
    }
    if {$found > 1} {
        error "boundary: $found reconvergence lines in the path reported for $what"
    }
    if {![regexp {slack \((MET|VIOLATED)\)} $report]} {
        error "boundary: no slack in the path reported for $what"
    }
    return $crpr
}

proc worst_path {side args} {
    return [lindex [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] 0]
}

proc path_words {path} {
    return [format "slack %.1f start %s end %s" [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

puts $detail "session $mode $corner slices [llength $slices]"

# ----------------------------------------------------------------------------
# Hold buffers of the top
# ----------------------------------------------------------------------------
# Hold repair names its buffers hold<n>. Each is filed under the worst hold
# path through it, in both modes, since the slices' scan inputs carry hold
# buffers that only shift times. All paths are found before the first clock
# arrival is reported, because paths found after such a report were seen to
# go stale.
set records {}
set hold_inputs {}
if {$mode in {func shift}} {
    set buffers {}
    foreach cell [get_cells hold*] {
        if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
            lappend buffers [get_full_name $cell]
        }
    }
    set buffers [lsort -dictionary $buffers]
    puts $detail [format "hold_buffers %d" [llength $buffers]]
    foreach name $buffers {
        set cell  [get_cells $name]
        set input [pin_named $cell A]
        lappend hold_inputs $input
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] \
                                -filter "direction == output"] 0]
        if {$driver eq ""} {
            set driver [lindex [get_ports -quiet -of_objects [get_nets -of_objects $input]] 0]
        }
        set head [list $name [get_property $cell ref_name] [expr {$driver eq "" ? "-" : [get_full_name $driver]}]]
        set path [worst_path min -through $input]
        if {$path eq ""} {
            lappend records [list {*}$head none]
            continue
        }

        # Delay of the hold buffers on the path, each with the wire into it.
        # It is read from the path report, because the points of a path found
        # again for the next buffer of a chain could not always be read.
        with_output_to_variable report {
            report_checks -path_delay min -through $input -digits 1
        }
        set chain 0.0
        set own ""
        foreach line [split $report \n] {
            if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(hold[0-9]+)/Y\s+\(} $line -> delay buffer]} {
                set chain [expr {$chain + $delay}]
                if {$buffer eq $name} {
                    set own $delay
                }
            }
        }
        if {$own eq ""} {
            error "boundary: the hold path reported through $name does not pass it"
        }
        set crpr [path_crpr $report $name]
        set capture [get_property $path endpoint_clock_pin]
        if {$capture eq ""} {
            set capture [get_property $path endpoint]
        }
        lappend records [list {*}$head [path_words $path] [clock_pin_of [get_property $path startpoint]] \
                             $capture $chain $own $crpr]
    }
}

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# Each slice's clock port drives its root buffer alone, so the arrival at
# that buffer's input stands for the arrival at the slice pin.
foreach slice $slices {
    set index [slice_index [get_full_name $slice]/]
    set root [get_cells -quiet [get_full_name $slice]/clkbuf_0_core_clk]
    if {[llength $root] != 1} {
        error "boundary: no root clock buffer in slice $index"
    }
    lassign [rising_arrival [pin_named $root A]] early late
    puts $detail [format "slice_clock %d early %.1f late %.1f" $index $early $late]
    set slice_cell($index) $slice
}
set indices [lsort -integer [array names slice_cell]]

# ----------------------------------------------------------------------------
# Port groups at the slice boundary
# ----------------------------------------------------------------------------
set groups {
    tributary_in  {trib_valid trib_data* trib_sof trib_mfs}
    tributary_out {trib_ready}
    read_request  {rd_valid rd_count*}
    read_return   {rd_data*}
    status        {st_*}
    configuration {cfg_*}
    reset         {rst_n}
    scan_test     {scan_en test_mode scan_in* scan_out*}
}
set checks {hold min}
if {$corner eq "SS"} {
    set checks {setup max hold min}
}
foreach index $indices {
    foreach pin [get_pins -of_objects $slice_cell($index)] {
        set port [get_property $pin name]
        foreach {group patterns} $groups {
            foreach pattern $patterns {
                if {[string match $pattern $port]} {
                    lappend group_pins($group,$index) $pin
                    lappend group_pins($group,all) $pin
                }
            }
        }
    }
}
foreach {group patterns} $groups {
    foreach index [concat $indices all] {
        if {![info exists group_pins($group,$index)]} {
            error "boundary: slice $index has no pin of $group"
        }
        puts $detail [format "group_pins %s %s %d" $group $index [llength $group_pins($group,$index)]]
        foreach {check side} $checks {
            set path [worst_path $side -through $group_pins($group,$index)]
            if {$path eq ""} {
                puts $detail [format "port %s %s %s none" $group $index $check]
            } else {
                puts $detail [format "port %s %s %s %s" $group $index $check [path_words $path]]
            }
        }
    }
}

# Clock paths of the worst hold path of each interface at the slice boundary,
# slice by slice: the launch and capture clock pins, and the reconvergence
# credit, from which the shared share of the capture clock path follows.
set shares {}
if {$mode eq "func"} {
    foreach group {tributary_in read_return status} {
        foreach index [concat $indices all] {
            set path [worst_path min -through $group_pins($group,$index)]
            if {$path eq ""} {
                error "boundary: no hold path through $group of slice $index"
            }
            with_output_to_variable report {
                report_checks -path_delay min -through $group_pins($group,$index) -digits 1
            }
            set capture [get_property $path endpoint_clock_pin]
            if {$capture eq ""} {
                error "boundary: the hold path through $group of slice $index has no capture clock pin"
            }
            lappend shares [list $group $index [path_words $path] [clock_pin_of [get_property $path startpoint]] \
                                $capture [path_crpr $report "$group of slice $index"]]
        }
    }
}

# Return repeater 1 to repeater 2, which the clock structure also moves
if {$mode eq "func"} {
    foreach cell [get_cells g_slice*.u_return_pipe.return_*] {
        if {[regexp {^g_slice\[(\d+)\]\.u_return_pipe\.return_(first|data)\[} [get_full_name $cell] -> index stage]} {
            lappend hop_cells($stage,$index) $cell
        }
    }
    foreach index $indices {
        foreach stage {first data} {
            if {![info exists hop_cells($stage,$index)]} {
                error "boundary: slice $index has no return_$stage register"
            }
        }
        set data_inputs [lmap cell $hop_cells(data,$index) {pin_named $cell D}]
        set path [worst_path min -from $hop_cells(first,$index) -to $data_inputs]
        if {$path eq ""} {
            error "boundary: slice $index has no hold path from repeater 1 to 2"
        }
        with_output_to_variable report {
            report_checks -path_delay min -from $hop_cells(first,$index) -to $data_inputs -digits 1
        }
        lappend shares [list repeater_hop $index [path_words $path] [clock_pin_of [get_property $path startpoint]] \
                            [get_property $path endpoint_clock_pin] [path_crpr $report "repeater hop of slice $index"]]
    }
}

# The worst read return hold paths in full, for the breakdown of their
# clocks: over every bit, and over the bits that carry hold buffers
if {$mode eq "func"} {
    set breakdown [file rootname $::env(FLAT_DETAIL)]
    report_checks -path_delay min -through $group_pins(read_return,all) -format full_clock_expanded \
        -digits 1 > ${breakdown}_read_return.txt
    if {[llength $hold_inputs] > 0} {
        report_checks -path_delay min -through $group_pins(read_return,all) -through $hold_inputs \
            -format full_clock_expanded -digits 1 > ${breakdown}_read_return_buffered.txt
    } else {
        file delete ${breakdown}_read_return_buffered.txt
    }
}

# ----------------------------------------------------------------------------
# Return path of each slice, setup at the slow corner
# ----------------------------------------------------------------------------
# Three hops: slice register to return repeater 1, repeater 1 to repeater 2,
# and repeater 2 into crossbar stage 1.
if {$mode eq "func" && $corner eq "SS"} {
    set xbar_inputs {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {[regexp {^g_slice\[(\d+)\]\.u_return_pipe\.return_(first|data)\[} $name -> index stage]} {
            lappend repeater($stage,$index) $cell
        } elseif {[string match {u_xbar.first_data*} $name]} {
            lappend xbar_inputs [pin_named $cell D]
        }
    }
    if {[llength $xbar_inputs] == 0} {
        error "boundary: no crossbar stage 1 register"
    }
    foreach index $indices {
        foreach stage {first data} {
            if {![info exists repeater($stage,$index)]} {
                error "boundary: slice $index has no return_$stage register"
            }
        }
        set first_inputs [lmap cell $repeater(first,$index) {pin_named $cell D}]
        set data_inputs  [lmap cell $repeater(data,$index) {pin_named $cell D}]
        set hops [list \
            slice_to_first [list -through $group_pins(read_return,$index) -to $first_inputs] \
            first_to_data  [list -from $repeater(first,$index) -to $data_inputs] \
            data_to_xbar   [list -from $repeater(data,$index) -to $xbar_inputs]]
        foreach {hop options} $hops {
            set path [worst_path max {*}$options]
            if {$path eq ""} {
                error "boundary: slice $index has no timed path $hop"
            }
            puts $detail [format "return %d %s %s" $index $hop [path_words $path]]
        }
    }
}

# ----------------------------------------------------------------------------
# Clock arrivals at both ends of each hold path
# ----------------------------------------------------------------------------
foreach record $records {
    lassign $record name master driver words launch capture chain own crpr
    if {$words eq "none"} {
        puts $detail [format "hold %s %s driver %s none" $name $master $driver]
        continue
    }
    lassign [rising_arrival $launch] launch_early launch_late
    lassign [rising_arrival $capture] capture_early capture_late
    puts $detail [format "hold %s %s driver %s %s launch_ps %.1f %.1f capture_ps %.1f %.1f chain_ps %.1f own_ps %.1f crpr_ps %.1f" \
                      $name $master $driver $words $launch_early $launch_late \
                      $capture_early $capture_late $chain $own $crpr]
}
foreach share $shares {
    lassign $share group index words launch capture crpr
    lassign [rising_arrival $launch] launch_early launch_late
    lassign [rising_arrival $capture] capture_early capture_late
    puts $detail [format "share %s %s %s launch_ps %.1f %.1f capture_ps %.1f %.1f crpr_ps %.1f" \
                      $group $index $words $launch_early $launch_late $capture_early $capture_late $crpr]
}

close $detail

set out [open $::env(FLAT_OUT) w]
puts $out [format "%-6s %-3s  boundary figures written to %s  PASS" $mode $corner $::env(FLAT_DETAIL)]
close $out
