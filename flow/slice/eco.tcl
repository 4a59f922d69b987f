# ============================================================================
# eco.tcl : hold repair on the routed, extracted slice
# ============================================================================

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)
read_db $build/route.odb
set physical 0
set corners {SS FF}
source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)
set ::clock_tree_built 1
read_sdc constraints/ofb_slice.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
source $::env(LAYOUT_HOOKS)
stage_repair_settings slice eco

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
read_sdc constraints/ofb_slice.sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner $build/eco_input.spef
}
report_worst_slack -max > $build/eco_before.txt
report_worst_slack -min >> $build/eco_before.txt

set block [ord::get_db_block]
proc places {} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        dict set found [$inst getName] [$inst getLocation]
    }
    return $found
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set before [places]
# Setup is met before this stage, so only hold is repaired. The margin
# is small, since the paths are timed on extracted wires here.
global_route -start_incremental
repair_timing -hold -hold_margin 2
detailed_placement

# Nets of new or moved cells lose their wires and are routed again.
set after [places]
set touched {}
dict for {name location} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $location} {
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
puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets routed again"

filler_placement $fillers
global_connect

global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
if {![design_is_routed]} {
    error "eco: unrouted nets remain"
}

# ----------------------------------------------------------------------------
# Setup repair on the extracted layout
# ----------------------------------------------------------------------------
# Where the settings give a margin (slice_routed_setup_margin, ps), the last
# setup misses are repaired on extracted wires, with hold kept at 2 ps.
if {[info exists slice_routed_setup_margin]} {
    routed_setup_repair $slice_routed_setup_margin 2 $platform/rcx_patterns.rules {M2 M6}
    if {![design_is_routed]} {
        error "eco: unrouted nets remain after the setup repair"
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $build/eco.odb
write_def $build/eco.def
