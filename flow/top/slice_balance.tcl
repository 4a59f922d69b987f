# ============================================================================
# slice_balance.tcl : slice clock pins balanced on the extracted top
# ============================================================================
# Procedures only: eco.tcl calls them, after clock_branches.tcl.

# ----------------------------------------------------------------------------
# Slice pin balance on the extracted layout
# ----------------------------------------------------------------------------
# A slice's flops come its own insertion after its pin, so the pin's arrival
# sets two hold margins against each other: the slice's inputs (tributaries
# and read requests, launched from the top's clock) gain what its outputs
# (read return and status, caught on the slice's branch) lose. The slacks
# move with the pin's arrival one for one. Two ways to move it, the outline
# settings' top_slice_balance:
#
# leaf   the master of the leaf in front of the pin, or no leaf at all
#        (tune_slice_leaves), chosen to even the worst input and output
#        hold slack at the fast corner
# chain  the pin on a delay chain of two buffers from the branch buffer's
#        input net, its head at that net's driver (hang_slice_pins), and
#        once routed and extracted, the chain's two masters chosen the same
#        way (tune_slice_pins)
#
# Every choice must keep the inputs' setup margin at the slow corner.

set balance_cells {
    BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
    BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
}

# Worst slack of the paths into (-to) or out of (-through) some pins
proc branch_slack {delay option pins} {
    with_output_to_variable text {
        report_checks -path_delay $delay $option $pins -digits 3 -format end
    }
    set worst ""
    foreach line [split $text \n] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    if {$worst eq ""} {
        error "clock_branches: no $delay path $option [llength $pins] slice pins"
    }
    return $worst
}

proc branch_boundary {slice} {
    set inputs  {}
    set outputs {}
    foreach pin [get_pins -of_objects $slice] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_property $pin name] ne "core_clk"} {
            lappend inputs $pin
        } elseif {$direction eq "output"} {
            lappend outputs $pin
        }
    }
    return [list $inputs $outputs]
}

# The cell that drives a slice's clock pin
proc branch_pin_driver {block slice} {
    set iterm [[$block findInst [get_full_name $slice]] findITerm core_clk]
    set driver [branch_driver [$iterm getNet]]
    if {$driver eq "" || [llength [[$iterm getNet] getITerms]] != 2} {
        error "clock_branches: the clock pin of [get_full_name $slice] has no driver of its own"
    }
    return $driver
}

# Pin on the branch net itself: its wire from the leaf stays, so it comes
# the leaf's own delay earlier.
proc tune_slice_leaves {report setup_margin} {
    global balance_cells
    set block [ord::get_db_block]
    set changed_nets {}
    set out [open $report w]
    puts $out [format "%-5s %9s %9s %9s  %-22s %9s %9s %9s %9s" slice hold_in hold_out setup_in \
        leaf shift_ff hold_in hold_out setup_in]
    dict for {index slice} [branch_slices] {
        lassign [branch_boundary $slice] inputs outputs
        set pin        [branch_pin $slice core_clk]
        set leaf       [branch_pin_driver $block $slice]
        set leaf_input [branch_clock_input $leaf]
        set branch_net [$leaf_input getNet]
        if {[branch_driver $branch_net] eq "" || ![string match slice_clk_branch_* [[branch_driver $branch_net] getName]]} {
            error "clock_branches: the leaf of slice $index does not hang on its branch"
        }
        set hold_in  [branch_slack min -to $inputs]
        set hold_out [branch_slack min -through $outputs]
        set setup_in [branch_slack max -to $inputs]
        set fast_now [branch_late_arrival $pin fast]
        set slow_now [branch_late_arrival $pin slow]
        set leaf_name [$leaf getName]
        set original  [[$leaf getMaster] getName]

        set choices {}
        foreach master $balance_cells {
            replace_cell [get_cells $leaf_name] $master
            lappend choices [list $master [expr {[branch_late_arrival $pin fast] - $fast_now}] \
                [expr {[branch_late_arrival $pin slow] - $slow_now}]]
        }
        replace_cell [get_cells $leaf_name] $original
        set fast_leaf [expr {[branch_late_arrival [get_pins $leaf_name/Y] fast] - [branch_late_arrival [get_pins $leaf_name/A] fast]}]
        set slow_leaf [expr {[branch_late_arrival [get_pins $leaf_name/Y] slow] - [branch_late_arrival [get_pins $leaf_name/A] slow]}]
        lappend choices [list none [expr {-$fast_leaf}] [expr {-$slow_leaf}]]

        set best [list $original 0.0 [expr {min($hold_in, $hold_out)}] 0.0]
        foreach choice $choices {
            lassign $choice master fast_shift slow_shift
            if {$setup_in + $slow_shift < $setup_margin} {
                continue
            }
            set worst [expr {min($hold_in - $fast_shift, $hold_out + $fast_shift)}]
            if {$worst > [lindex $best 2] + 0.05} {
                set best [list $master $fast_shift $worst $slow_shift]
            }
        }
        lassign $best master fast_shift worst slow_shift
        if {$master eq "none"} {
            set iterm [[$block findInst [get_full_name $slice]] findITerm core_clk]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $branch_net
            $leaf_input disconnect
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $old
            lappend changed_nets $branch_net
        } elseif {$master ne $original} {
            replace_cell [get_cells $leaf_name] $master
        }
        puts $out [format "%-5d %+9.1f %+9.1f %+9.1f  %-22s %+9.1f %+9.1f %+9.1f %+9.1f" $index \
            $hold_in $hold_out $setup_in $master $fast_shift \
            [expr {$hold_in - $fast_shift}] [expr {$hold_out + $fast_shift}] [expr {$setup_in + $slow_shift}]]
    }
    close $out
    return $changed_nets
}

# Moves each slice pin's leaf onto a new buffer that hangs on the branch
# buffer's input net, next to the branch buffer. Returns the nets to route.
proc hang_slice_pins {report} {
    set block [ord::get_db_block]
    set nets {}
    set out [open $report w]
    puts $out [format "%-5s %-32s %-32s %-32s" slice leaf chain upper_net]
    dict for {index slice} [branch_slices] {
        set leaf       [branch_pin_driver $block $slice]
        set leaf_input [branch_clock_input $leaf]
        set branch_net [$leaf_input getNet]
        set branch     [branch_driver $branch_net]
        if {$branch eq "" || ![string match slice_clk_branch_* [$branch getName]]} {
            error "clock_branches: the leaf of slice $index does not hang on its branch"
        }
        set upper_net [[branch_clock_input $branch] getNet]

        # The head sits at the upper net's driver and drives the long wire
        # to the slice itself; hung at the branch, the head's input wire
        # from that driver cost 70 ps.
        set upper_driver [branch_driver $upper_net]
        if {$upper_driver eq ""} {
            error "clock_branches: nothing drives the branch input of slice $index"
        }
        set master [[$block getDataBase] findMaster BUFx24_ASAP7_75t_SL]
        set chain  [odb::dbInst_create $block $master slice_clk_delay_$index]
        set chain_net [odb::dbNet_create $block slice_clk_delay_$index]
        $chain_net setSigType CLOCK
        lassign [$upper_driver getLocation] x y
        $chain setLocation $x $y
        $chain setPlacementStatus PLACED
        [$chain findITerm A] connect $upper_net
        [$chain findITerm Y] connect $chain_net
        $leaf_input disconnect
        $leaf_input connect $chain_net
        lappend nets $upper_net $branch_net $chain_net
        puts $out [format "%-5d %-32s %-32s %-32s" $index [$leaf getName] [$chain getName] [$upper_net getName]]
    }
    close $out
    return $nets
}

proc tune_slice_pins {report setup_margin} {
    global balance_cells
    set block [ord::get_db_block]
    set out [open $report w]
    puts $out [format "%-5s %9s %9s %9s  %-22s %-22s %9s %9s %9s %9s" slice hold_in hold_out setup_in \
        chain leaf shift_ff hold_in hold_out setup_in]
    # Two passes, since the chains of one upper net load it together
    foreach pass {1 2} {
        dict for {index slice} [branch_slices] {
            lassign [branch_boundary $slice] inputs outputs
            set pin   [branch_pin $slice core_clk]
            set leaf  [branch_pin_driver $block $slice]
            set chain [branch_driver [[branch_clock_input $leaf] getNet]]
            if {$chain eq "" || [$chain getName] ne "slice_clk_delay_$index"} {
                error "clock_branches: slice $index has no delay chain"
            }
            set hold_in  [branch_slack min -to $inputs]
            set hold_out [branch_slack min -through $outputs]
            set setup_in [branch_slack max -to $inputs]
            set fast_now [branch_late_arrival $pin fast]
            set slow_now [branch_late_arrival $pin slow]
            set chain_name [$chain getName]
            set leaf_name  [$leaf getName]
            set originals  [list [[$chain getMaster] getName] [[$leaf getMaster] getName]]

            set best ""
            foreach first $balance_cells {
                replace_cell [get_cells $chain_name] $first
                foreach second $balance_cells {
                    replace_cell [get_cells $leaf_name] $second
                    set fast_shift [expr {[branch_late_arrival $pin fast] - $fast_now}]
                    set slow_shift [expr {[branch_late_arrival $pin slow] - $slow_now}]
                    if {$setup_in + $slow_shift < $setup_margin} {
                        continue
                    }
                    set worst [expr {min($hold_in - $fast_shift, $hold_out + $fast_shift)}]
                    if {$best eq "" || $worst > [lindex $best 3] + 0.05} {
                        set best [list $first $second $fast_shift $worst $slow_shift]
                    }
                }
            }
            if {$best eq ""} {
                error "clock_branches: no chain of slice $index keeps the input setup margin"
            }
            lassign $best first second fast_shift worst slow_shift
            replace_cell [get_cells $chain_name] $first
            replace_cell [get_cells $leaf_name] $second
            puts $out [format "%-5s %+9.1f %+9.1f %+9.1f  %-22s %-22s %+9.1f %+9.1f %+9.1f %+9.1f" $index/$pass \
                $hold_in $hold_out $setup_in $first $second $fast_shift \
                [expr {$hold_in - $fast_shift}] [expr {$hold_out + $fast_shift}] [expr {$setup_in + $slow_shift}]]
        }
    }
    close $out
}
