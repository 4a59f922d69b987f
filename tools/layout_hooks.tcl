# ============================================================================
# layout_hooks.tcl : laypnr settings behind the flow's repair settings
# ============================================================================
# The layout scripts source this file (LAYOUT_HOOKS) and call its procs.
# Each reads the outline settings of the configuration and does nothing
# where they are unset, as for releases 1.x and 2.x.

# Repair effort of a level's stages (<level>_repair_effort): one word for
# every stage, or a list of stage and word pairs, normal where a stage is
# not named. At strong the setup repair prices 1 % of the period at 20 % of
# area and, where some ends stay missed, goes on to close the rest. The
# fast grade's slice met its period only so: at the default price its
# repair took the target for out of reach after the clock tree and stopped
# early.
proc stage_repair_settings {level stage} {
    set name ::${level}_repair_effort
    if {![info exists $name]} {
        return
    }
    set setting [set $name]
    if {[llength $setting] == 1} {
        set effort $setting
    } elseif {[llength $setting] % 2 == 0 && [dict exists $setting $stage]} {
        set effort [dict get $setting $stage]
    } elseif {[llength $setting] % 2 == 0} {
        set effort normal
    } else {
        error "layout_hooks: $name is a word or stage and word pairs, not '$setting'"
    }
    switch -- $effort {
        normal {}
        strong {
            set_opt_config -area_per_period 20 -close_reachable 1
        }
        default {
            error "layout_hooks: $name gives $stage '$effort', not normal or strong"
        }
    }
    puts "layout_hooks: $level $stage repair effort $effort"
}

# Setup repair on the routed layout, extracted with RULES, with hold kept at
# HOLD_MARGIN ps and the routing held to LAYERS (bottom and top)
proc routed_setup_repair {setup_margin hold_margin rules layers} {
    lassign $layers bottom top
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# ----------------------------------------------------------------------------
# More rounds of repair (trials)
# ----------------------------------------------------------------------------
# Where the outline settings ask for it (<level>_repair_rounds high), every
# stage's repair also runs more rounds of optimization, on top of the
# effort above. No configuration ships it. It reproduces a slice trial of
# release 3.0 (flow/trials/slice_repair_trials.sh). The stages call
# stage_repair_settings alone, so this section wraps that procedure.
if {[info commands stage_repair_effort] eq ""} {
    rename stage_repair_settings stage_repair_effort
}
proc stage_repair_settings {level stage} {
    stage_repair_effort $level $stage
    set name ::${level}_repair_rounds
    if {![info exists $name]} {
        return
    }
    switch -- [set $name] {
        normal {}
        high {
            set_opt_config -effort high
        }
        default {
            error "layout_hooks: $name is normal or high, not '[set $name]'"
        }
    }
    puts "layout_hooks: $level $stage repair rounds [set $name]"
}
