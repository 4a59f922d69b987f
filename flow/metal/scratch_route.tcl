# ============================================================================
# scratch_route.tcl : spare wiring of a metal revision, routed alone
# ============================================================================
# Reads the base's final DEF into a scratch session (METAL_BASE_DEF), makes
# the connections of METAL_EDITS, and routes only the nets that they touch,
# on METAL_LAYERS, with every other net held as special wiring. The router
# moves neighbouring wires and clock trunks of any wire type, so no other
# net may stay regular here. The routed nets are written to METAL_SCRATCH_DEF
# and listed in METAL_NETS for the splice into the base's DEF.

source flow/common/kit_lefs.tcl
foreach lef $::env(METAL_LEFS) {
    read_lef $lef
}
read_def $::env(METAL_BASE_DEF)
source $::env(METAL_EDITS)

set block [ord::get_db_block]
set touched [dict create]
set left [dict create]
set joined [dict create]

proc metal_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "scratch_route: no cell $name"
    }
    return $inst
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

# Each edit is {cell pin net}. A spare input leaves its tie net, a flop's D
# leaves its old net, and nets named metal_* are made here. Every cell that
# an edit names as spare must be one, with all its inputs still tied.
foreach edit $metal_edits {
    lassign $edit name pin net_name
    set inst [metal_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "scratch_route: $name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match metal_* $net_name]} {
            error "scratch_route: no net $net_name for $name/$pin"
        }
        set net [odb::dbNet_create $block $net_name]
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[string match spare_* $name] && [$iterm isInputSignal]
            && ![string match spare_*_low [$old getName]]} {
            error "scratch_route: $name/$pin is on [$old getName], not on its tie net"
        }
        dict set touched [$old getName] $old
        dict lappend left [$old getName] [list $name $pin [$iterm getBBox]]
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name $net
    dict lappend joined $net_name [list $name $pin]
}

# Drivers and loads of every touched net
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
        error "scratch_route: net $name has $drivers drivers and $loads loads after the edits"
    }
}

# ----------------------------------------------------------------------------
# Nets above the routing layers
# ----------------------------------------------------------------------------

# A touched net whose wiring reaches a layer above the routing layers can't
# be routed again without changing those masks. Such a net may only lose
# pins, and its wiring must already be cut back from them (trim_def.py);
# it is then held with the rest.
lassign $::env(METAL_LAYERS) bottom top
set top_level [[[ord::get_db_tech] findLayer $top] getRoutingLevel]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set trimmed 0
foreach name [dict keys $touched] {
    set net [dict get $touched $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set high 0
    set on_lost 0
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set level [[$via getTopLayer] getRoutingLevel]
            lassign [$shape getViaXY] x y
            if {[dict exists $left $name]} {
                foreach lost [dict get $left $name] {
                    set box [lindex $lost 2]
                    if {[[$via getBottomLayer] getRoutingLevel] == 1
                        && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                        set on_lost 1
                    }
                }
            }
        } else {
            set level [[$shape getTechLayer] getRoutingLevel]
        }
        if {$level > $top_level} { set high 1 }
    }
    if {!$high} continue
    if {[dict exists $joined $name] || ![dict exists $left $name]} {
        error "scratch_route: net $name reaches above $top and gains pins, so it can't be routed again"
    }
    if {$on_lost} {
        error "scratch_route: net $name reaches above $top and still has a via on a pin that it loses"
    }
    dict unset touched $name
    incr trimmed
}

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $touched [$net getName]]} {
        odb::dbWire_destroy $wire
        continue
    }
    if {[$net isSpecial]} {
        error "scratch_route: special net [$net getName] has regular wiring"
    }
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "scratch_route: [dict size $touched] nets to route, $trimmed trimmed, $held nets held as special wiring"

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set_routing_layers -signal $bottom-$top
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(METAL_DRC) -verbose 1

set unrouted {}
foreach name [dict keys $touched] {
    if {[[dict get $touched $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "scratch_route: unrouted: $unrouted"
}

write_def $::env(METAL_SCRATCH_DEF)
set out [open $::env(METAL_NETS) w]
foreach name [lsort [dict keys $touched]] {
    puts $out $name
}
close $out
puts "scratch_route: [dict size $touched] nets routed ($::env(METAL_NETS))"
