# ============================================================================
# functional_eco.tcl : reload request fix on the routed top
# ============================================================================

source flow/top/setup.tcl

set eco_build $::env(ECO_BUILD)
file mkdir $eco_build

read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
top_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Cells and nets of the change
# ----------------------------------------------------------------------------
# The patched RTL sets reload_wanted to 0 at reset and to 1 in every cycle
# in RELOAD_WAIT, where the old one reset it to 1. RELOAD_WAIT never clears
# it, so the new next state is the old one without its reset term, or'ed
# with state == RELOAD_WAIT (every state bit 0) and and'ed with the
# synchronized reset.

# A register keeps its RTL name followed by the synthesis suffix, and the
# database may escape its brackets
proc eco_inst {prefix} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "functional_eco: [llength $found] instances named $prefix..."
    }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "functional_eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "functional_eco: net [$net getName] has no driving cell"
}

set flop      [eco_inst {u_cfg_agent.reload_wanted$}]
set old_next  [eco_pin_net $flop D]

# The old next state is an inverter of an AO32 whose B term is the reset
# and the flop's own output; the reset copy there is taken for the new gate.
set inverter  [eco_driver $old_next]
if {![string match INV* [[$inverter getMaster] getName]]} {
    error "functional_eco: [$inverter getName] drives the D pin of [$flop getName], not an inverter"
}
set ao32      [eco_driver [eco_pin_net $inverter A]]
if {![string match AO32* [[$ao32 getMaster] getName]]} {
    error "functional_eco: [$ao32 getName] is not the AO32 of the old next state"
}
set reset_net [eco_pin_net $ao32 B1]
if {[$reset_net getName] ne [[eco_pin_net $ao32 A1] getName]} {
    error "functional_eco: the AO32's A1 and B1 differ, so B1 is not the reset"
}

set state_nets {}
foreach bit {0 1 2} {
    lappend state_nets [eco_pin_net [eco_inst "u_cfg_agent.state\[$bit\]\$"] QN]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

set fillers {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}

set before {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set before [$inst getName] [$inst getLocation]
    }
}

remove_fillers
global_route -start_incremental

set db [ord::get_db]
set wait_net [odb::dbNet_create $block eco_reload_wait]
set next_net [odb::dbNet_create $block eco_reload_next]
set wait_gate [odb::dbInst_create $block [$db findMaster AND3x1_ASAP7_75t_R] eco_reload_wait_and]
set next_gate [odb::dbInst_create $block [$db findMaster OA21x2_ASAP7_75t_R] eco_reload_next_oa]

foreach pin {A B C} net $state_nets {
    [$wait_gate findITerm $pin] connect $net
}
[$wait_gate findITerm Y] connect $wait_net
[$next_gate findITerm A1] connect $old_next
[$next_gate findITerm A2] connect $wait_net
[$next_gate findITerm B] connect $reset_net
[$next_gate findITerm Y] connect $next_net
[$flop findITerm D] disconnect
[$flop findITerm D] connect $next_net

# New gates start at the flop and are legalized with every other cell held
lassign [$flop getLocation] flop_x flop_y
foreach gate [list $wait_gate $next_gate] {
    $gate setLocation $flop_x $flop_y
    $gate setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
        incr moved
    }
}
if {$moved != 0} {
    error "functional_eco: $moved cells of the routed layout moved"
}

foreach net [concat [list $old_next $reset_net $wait_net $next_net] $state_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

filler_placement $fillers
global_connect
global_route -end_incremental -congestion_report_file $eco_build/eco_congestion.rpt
detailed_route -output_drc $eco_build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {![design_is_routed]} {
    error "functional_eco: unrouted nets remain"
}
check_placement -verbose

set changes [open $eco_build/eco_changes.txt w]
puts $changes "flop        [$flop getName]"
puts $changes "added       [$wait_gate getName] [[$wait_gate getMaster] getName] [$wait_gate getLocation]"
puts $changes "added       [$next_gate getName] [[$next_gate getMaster] getName] [$next_gate getLocation]"
puts $changes "rerouted    [join [lmap net [concat [list $old_next $reset_net $wait_net $next_net] $state_nets] {$net getName}] { }]"
close $changes

# ----------------------------------------------------------------------------
# Views, extraction and timing
# ----------------------------------------------------------------------------

write_db      $eco_build/final.odb
write_def     $eco_build/final.def
write_verilog $eco_build/final.v

extract_parasitics
write_spef $eco_build/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_build/final.spef
}

report_worst_slack -max -digits 1  > $eco_build/final_timing.txt
report_worst_slack -min -digits 1 >> $eco_build/final_timing.txt
report_tns -digits 1              >> $eco_build/final_timing.txt
report_design_area                >> $eco_build/final_timing.txt
report_checks -path_delay max -through [get_pins eco_reload_next_oa/Y] -format full_clock_expanded \
    -digits 1 > $eco_build/eco_paths.txt
report_checks -path_delay min -through [get_pins eco_reload_next_oa/Y] -format full_clock_expanded \
    -digits 1 >> $eco_build/eco_paths.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $eco_build/final_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $eco_build/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_build/final_electrical.txt
