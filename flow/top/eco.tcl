# ============================================================================
# eco.tcl : hold repair on the routed, extracted top
# ============================================================================
# Hold is repaired here, on wires extracted from the routed layout, at both
# corners. The stages before routing repair only what their estimates show
# to be clearly violating (see route.tcl). A round changes cells, routes the
# nets that it touched again and extracts anew; then hold buffers that the
# extracted layout does not need come out again.

source flow/top/setup.tcl
source $::env(FLOW_SETTINGS)

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $top_sdc
source $::env(LAYOUT_HOOKS)
stage_repair_settings top eco
set_propagated_clock [all_clocks]
top_wire_values
set_max_transition 100 [all_outputs]
set_routing_layers -signal M2-M7 -clock M4-M7

# Options of the hold repair that the tool needs for the margins below to
# count only the ends under them, from the flow's settings.
if {![info exists ::env(TOP_HOLD_OPTIONS)]} {
    error "TOP_HOLD_OPTIONS is not set; run the stages through make"
}
set hold_options $::env(TOP_HOLD_OPTIONS)

# Hold margin on extracted wires, ps, and the part of it kept only at the
# slices' boundary (outline settings, top_hold_margins). The slices are
# timed here through their Liberty views, which read hold at their inputs
# up to 3.2 ps optimistic against flat timing (record of the release 1.0.1
# views check), so release 1.2 keeps 4.0 ps on every path. Where the
# settings split it, the top's own paths, which this stage reads as sign-off
# does, keep only the first part, and the rest is hold uncertainty on the
# slices' clock pins, on the registers that their outputs reach and on
# those that the scan inputs reach.
lassign $top_hold_margins eco_hold_margin eco_boundary_margin
if {$eco_boundary_margin > 0.0} {
    source flow/top/clock_branches.tcl
    set sdc_text [read [set handle [open $top_sdc]]]
    close $handle
    if {![regexp {set_clock_uncertainty -hold\s+([0-9.]+)\s+\[all_clocks\]} $sdc_text -> sdc_hold_uncertainty]} {
        error "eco: no hold uncertainty for all clocks in $top_sdc"
    }
    set boundary_pins {}
    dict for {index slice} [branch_slices] {
        lappend boundary_pins [branch_pin $slice core_clk]
        foreach clock [branch_group $slice] {
            lappend boundary_pins [get_pins $clock]
        }
    }

    # The scan inputs' budgets count from the mean clock arrival of every
    # register, which flat timing reads among the slices' flops and this
    # stage among the top's alone, 3 to 6 ps later at the fast corner. The
    # registers that they reach take the boundary's margin too.
    foreach end [get_fanout -from [get_ports scan_in*] -endpoints_only] {
        if {[get_property $end is_port]} {
            continue
        }
        set cell [get_cells -of_objects $end]
        if {[get_property $cell is_macro]} {
            continue
        }
        lappend boundary_pins [branch_pin $cell CLK]
    }
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $eco_boundary_margin}] $boundary_pins
    puts [format "eco: hold margin %.1f ps, %.1f ps more at %d boundary clock pins" \
        $eco_hold_margin $eco_boundary_margin [llength $boundary_pins]]
}

# The slices' scan inputs carry no path outside shift, so the constraints
# take them out of the flow's timing. Where the outline settings ask for it
# (top_scan_in_hold), this stage times their hold, which is the same in
# shift, and repairs it with the rest.
if {$top_scan_in_hold} {
    set slice_scan_in {}
    for {set chain 0} {$chain < 32} {incr chain} {
        lappend slice_scan_in [get_ports scan_in\[$chain\]]
    }
    unset_path_exceptions -from $slice_scan_in
    set_false_path -setup -from $slice_scan_in
}

# Setup margin on extracted wires, ps, from the outline settings
# (top_eco_setup_margin). Setup is repaired on global-route wires before
# routing; where the extracted layout keeps less than this, a round sizes the
# late paths up to it.
set eco_setup_margin $top_eco_setup_margin

# Rounds of repair, each routed and extracted
set eco_rounds 3

set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules

# Fillers of each threshold, as in route.tcl
set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc eco_extract {tag} {
    global build
    top_extract $build/eco_$tag.def $build/eco_$tag.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/eco_$tag.spef
    }
}

# Worst slack of one side, read from the timer's report
proc eco_slack {side} {
    with_output_to_variable text {
        report_worst_slack -$side -digits 3
    }
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "eco: no worst $side slack in '$text'"
    }
    return $slack
}

# Placement and master of every cell but the fillers
proc eco_places {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        dict set found [$inst getName] [list [$inst getLocation] [$master getName]]
    }
    return $found
}

# Legalizes the new and resized cells with the rest held in place, routes
# again every net of a new, resized or moved cell and of a removed one, and
# extracts. Returns the cells added and the nets routed again.
proc eco_commit {tag before dropped_nets} {
    global block build fillers
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set after [eco_places]
    set touched {}
    foreach net $dropped_nets {
        dict set touched [$net getName] $net
    }
    dict for {name place} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $place} {
            foreach iterm [[$block findInst $name] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    filler_placement $fillers
    global_connect
    global_route -end_incremental -congestion_report_file $build/eco_congestion_$tag.rpt
    detailed_route -output_drc $build/eco_drc_$tag.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
        -verbose 1
    if {![design_is_routed]} {
        error "eco: unrouted nets remain after round $tag"
    }
    eco_extract $tag
    return [list [expr {[dict size $after] - [dict size $before]}] [dict size $touched]]
}

# A hold buffer's worst hold slack over both corners, and its own delay on
# that path, from the timer's report of the worst path through its input
proc eco_buffer_slack {name} {
    with_output_to_variable report {
        report_checks -path_delay min -through [get_pins $name/A] -digits 3
    }
    set own ""
    foreach line [split $report \n] {
        if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)/Y\s+\(} $line -> delay buffer]
            && $buffer eq $name} {
            set own $delay
        }
    }
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $report -> slack]} {
        return {}
    }
    if {$own eq ""} {
        error "eco: the worst hold path through $name does not pass it"
    }
    return [list $slack $own]
}

# Hold buffers named by the repair: hold<n>
proc eco_hold_buffers {} {
    global block
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

set summary [open $build/eco_rounds.txt w]
puts $summary [format "%-8s %12s %12s %8s %8s %8s" round setup_ps hold_ps added removed routed]

eco_extract 0

# Where the outline settings ask for it (top_slice_balance), each slice's
# clock pin is balanced between its input and output hold
# (slice_balance.tcl), each step routed and extracted.
if {$top_slice_balance ni {none leaf chain}} {
    error "eco: top_slice_balance is none, leaf or chain, not $top_slice_balance"
}
if {$top_slice_balance ne "none"} {
    source flow/top/clock_branches.tcl
    source flow/top/slice_balance.tcl
}
if {$top_slice_balance eq "leaf"} {
    set before [eco_places]
    remove_fillers
    global_route -start_incremental
    set nets [tune_slice_leaves $build/eco_balance.txt $eco_setup_margin]
    eco_commit balance $before $nets
}
if {$top_slice_balance eq "chain"} {
    set before [eco_places]
    remove_fillers
    global_route -start_incremental
    set nets [hang_slice_pins $build/eco_balance_chains.txt]
    eco_commit chains $before $nets

    set before [eco_places]
    remove_fillers
    global_route -start_incremental
    tune_slice_pins $build/eco_balance.txt $eco_setup_margin
    eco_commit balance $before {}
}

set hold  [eco_slack min]
set setup [eco_slack max]
puts $summary [format "%-8s %12.1f %12.1f %8s %8s %8s" 0 $setup $hold - - -]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $build/eco_hold_before.txt

# The router's report of the last routing step, whichever stage made it
set last_drc $build/route_drc.rpt

set round 0
while {$round < $eco_rounds && ($hold < $eco_hold_margin || $setup < $eco_setup_margin)} {
    incr round
    set before [eco_places]
    remove_fillers
    global_route -start_incremental
    if {$setup < $eco_setup_margin} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
    }
    # Ends that meet the margin get no padding.
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
    lassign [eco_commit $round $before {}] added routed
    set last_drc $build/eco_drc_$round.rpt
    set hold  [eco_slack min]
    set setup [eco_slack max]
    puts $summary [format "%-8s %12.1f %12.1f %8d %8d %8d" $round $setup $hold $added 0 $routed]
    puts "eco: round $round, $added cells added, $routed nets routed again, setup $setup ps, hold $hold ps"
}

# ----------------------------------------------------------------------------
# Hold buffers that the extracted layout does not need
# ----------------------------------------------------------------------------
# A buffer comes out where the worst hold path through it, less its own
# delay, still keeps the hold margin at both corners. Each is judged after
# the one before it came out, most spare first, so that two buffers of one
# path do not both go on the same grounds.
set spare {}
foreach name [eco_hold_buffers] {
    set figures [eco_buffer_slack $name]
    if {[llength $figures] == 2} {
        lassign $figures slack own
        if {$slack - $own >= $eco_hold_margin} {
            lappend spare [list [expr {$slack - $own}] $name]
        }
    }
}
set removed {}
set dropped_nets {}
if {[llength $spare] > 0} {
    set before [eco_places]
    remove_fillers
    global_route -start_incremental
    foreach item [lsort -real -decreasing -index 0 $spare] {
        set name [lindex $item 1]
        set figures [eco_buffer_slack $name]
        if {[llength $figures] != 2} {
            continue
        }
        lassign $figures slack own
        if {$slack - $own < $eco_hold_margin} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no cell $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend dropped_nets [$net getName]
            }
        }
        remove_buffers [list $name]
        if {[$block findInst $name] ne "NULL"} {
            error "eco: $name was not removed"
        }
        lappend removed $name
    }
    # Nets of removed buffers that survive the removal are routed again.
    set nets {}
    foreach net_name [lsort -unique $dropped_nets] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    lassign [eco_commit recover $before $nets] added routed
    set last_drc $build/eco_drc_recover.rpt
    set hold  [eco_slack min]
    set setup [eco_slack max]
    puts $summary [format "%-8s %12.1f %12.1f %8d %8d %8d" recover $setup $hold $added [llength $removed] $routed]
    puts "eco: [llength $removed] hold buffers removed, $routed nets routed again, setup $setup ps, hold $hold ps"
}

# A last round where the removal or the new wires left hold short
if {$hold < $eco_hold_margin} {
    set before [eco_places]
    remove_fillers
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
    lassign [eco_commit last $before {}] added routed
    set last_drc $build/eco_drc_last.rpt
    set hold  [eco_slack min]
    set setup [eco_slack max]
    puts $summary [format "%-8s %12.1f %12.1f %8d %8d %8d" last $setup $hold $added 0 $routed]
}
close $summary
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $build/eco_setup.txt

if {$hold < 0.0 || $setup < 0.0} {
    error "eco: setup $setup ps, hold $hold ps after the last round"
}

file copy -force $last_drc $build/eco_drc.rpt

set out [open $build/eco_removed.txt w]
puts $out "Hold buffers removed as spare: [llength $removed]"
foreach item [lsort -real -decreasing -index 0 $spare] {
    lassign $item without name
    puts $out [format "%-12s %8.1f %s" $name $without [expr {$name in $removed ? "removed" : "kept"}]]
}
close $out

report_worst_slack -max -digits 1  > $build/eco_timing.txt
report_worst_slack -min -digits 1 >> $build/eco_timing.txt
report_tns -digits 1              >> $build/eco_timing.txt
report_design_area                >> $build/eco_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $build/eco_hold.txt

write_db  $build/eco.odb
write_def $build/eco.def
