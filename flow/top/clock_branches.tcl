# ============================================================================
# clock_branches.tcl : a core_clk branch at each slice's clock pin
# ============================================================================
# Each slice's output registers launch rd_data and st_* into the top's
# return repeater 1 and status repeater. Without help the tree builder puts
# the slices' clock pins on a subtree of their own and the repeaters on the
# register tree, so the two clock paths part a third of the way down and the
# derates act on the rest of both.
#
# Here every slice gets one branch buffer, placed at the middle of its south
# edge, that drives the slice's clock pin and the clock pins of every
# register that the slice's rd_data and st_* outputs reach. The tree builder
# balances the branch as a gate, so both sides share the clock path down to
# the branch. After the tree is built, trim_slice_branches takes the leaf
# buffer in front of a slice pin out where the slice would come late.
#
# Procedures only: cts.tcl calls them around clock_tree_synthesis.

set branch_cell BUFx24_ASAP7_75t_SL

# Late arrival of the rising core_clk edge at an STA pin, in the given scene
proc branch_late_arrival {pin scene} {
    with_output_to_variable text {
        report_arrival -scene $scene -digits 3 $pin
    }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_branches: no rising core_clk arrival at [get_full_name $pin]"
    }
    return $late
}

# STA pin of a cell by its port name
proc branch_pin {cell name} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin name] eq $name} {
            return $pin
        }
    }
    error "clock_branches: [get_full_name $cell] has no pin $name"
}

# The slices, as a dict from index to STA cell
proc branch_slices {} {
    set slices {}
    foreach cell [get_cells g_slice*.u_slice] {
        if {![regexp {^g_slice\[(\d+)\]\.u_slice$} [get_full_name $cell] -> index]} {
            error "clock_branches: unexpected slice name [get_full_name $cell]"
        }
        dict set slices $index $cell
    }
    if {[dict size $slices] == 0} {
        error "clock_branches: no slice instance"
    }
    return $slices
}

# Clock pins (full names) of the registers that a slice's rd_data and st_*
# outputs reach, found by the timer's fanout walk, which stops at register
# data pins. Output ports met on the way have no clock pin and are skipped.
proc branch_group {slice} {
    set outputs {}
    foreach pin [get_pins -of_objects $slice -filter "direction == output"] {
        if {[regexp {^(rd_data|st_)} [get_property $pin name]]} {
            lappend outputs $pin
        }
    }
    if {[llength $outputs] == 0} {
        error "clock_branches: [get_full_name $slice] has no rd_data or st_* output"
    }
    set clocks {}
    foreach end [get_fanout -from $outputs -endpoints_only] {
        if {[get_property $end is_port]} {
            continue
        }
        set cell [get_cells -of_objects $end]
        if {[get_property $cell is_macro]} {
            continue
        }
        lappend clocks [get_full_name [branch_pin $cell CLK]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] == 0} {
        error "clock_branches: the outputs of [get_full_name $slice] reach no register"
    }
    return $clocks
}

# Before the tree: one branch buffer per slice
proc insert_slice_branches {report} {
    global branch_cell
    set block [ord::get_db_block]
    set out [open $report w]
    puts $out [format "%-5s %-24s %9s %9s %9s" slice branch registers x_um y_um]
    dict for {index slice} [branch_slices] {
        set name  [get_full_name $slice]
        set group [branch_group $slice]
        set box   [[$block findInst $name] getBBox]
        # Middle of the south edge, one row clear of the slice's halo
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {[$box yMin] / 1000.0 - 4.0}]
        insert_buffer -buffer_cell $branch_cell -load_pins [concat [list $name/core_clk] $group] \
            -location [list $x $y] -buffer_name slice_clk_branch_$index -net_name slice_clk_branch_$index
        puts $out [format "%-5d %-24s %9d %9.3f %9.3f" $index slice_clk_branch_$index [llength $group] $x $y]
    }
    close $out
}

# odb helpers
proc branch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc branch_clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    error "clock_branches: [$inst getName] has no connected input"
}

# After the tree: the builder balances a branch on its registers and hangs
# the slice pin behind a leaf buffer, which can leave the slice late. The
# slice's own flops come at the pin's arrival plus the slice's insertion,
# insertion_ps at the slow corner. Where that lands more than threshold_ps
# after the mean of its group's registers, the pin's leaf comes out and the
# pin hangs on the branch net itself, which takes a buffer and its wire off.
proc trim_slice_branches {report insertion_ps threshold_ps} {
    set block [ord::get_db_block]
    set out [open $report w]
    puts $out [format "%-5s %9s %9s %9s %-8s" slice pin_ps group_ps late_ps leaf]
    dict for {index slice} [branch_slices] {
        set pin_late [branch_late_arrival [branch_pin $slice core_clk] slow]
        set sum 0.0
        set group [branch_group $slice]
        foreach clock $group {
            set sum [expr {$sum + [branch_late_arrival [get_pins $clock] slow]}]
        }
        set group_late [expr {$sum / [llength $group]}]
        set late [expr {$pin_late + $insertion_ps - $group_late}]

        set inst   [$block findInst [get_full_name $slice]]
        set iterm  [$inst findITerm core_clk]
        set leaf   [branch_driver [$iterm getNet]]
        set action kept
        if {$leaf eq ""} {
            error "clock_branches: nothing drives the clock pin of slice $index"
        }
        if {$late > $threshold_ps} {
            set leaf_input [branch_clock_input $leaf]
            set upper [$leaf_input getNet]
            if {[branch_driver $upper] eq "" || ![string match slice_clk_branch_* [[branch_driver $upper] getName]]} {
                error "clock_branches: the leaf of slice $index does not hang on its branch"
            }
            if {[llength [[$iterm getNet] getITerms]] != 2} {
                error "clock_branches: the leaf of slice $index drives more than the slice pin"
            }
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $upper
            $leaf_input disconnect
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $old
            set action removed
        }
        puts $out [format "%-5d %9.1f %9.1f %+9.1f %-8s" $index $pin_late $group_late $late $action]
    }
    close $out
}
