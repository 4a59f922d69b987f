# ============================================================================
# spread.tcl : padding of the crossbar's first stage
# ============================================================================

source flow/top/xbar_regions.tcl

# Second return repeater of every slice (g_slice[N].u_return_pipe.return_data)
proc spread_return_registers {block} {
    set registers {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {^g_slice\[\d+\]\.u_return_pipe\.return_data\[\d+\]} $name]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0} {
        error "spread: no second return repeater register"
    }
    return $registers
}

# Cells of one group: first (first-stage registers of both sides), select
# (the logic in front of them) or return (second return repeater)
proc spread_group {block group} {
    switch -- $group {
        first {
            return [concat [xbar_side_registers $block 0] [xbar_side_registers $block 1]]
        }
        select {
            set registers [concat [xbar_side_registers $block 0] [xbar_side_registers $block 1]]
            return [xbar_fanin_logic $registers]
        }
        return {
            return [spread_return_registers $block]
        }
        default {
            error "spread: unknown cell group $group"
        }
    }
}

# Pad every group by its sites on the left and on the right
proc spread_padding {block padding report} {
    set dbu    [$block getDbUnitsPerMicron]
    set site_w [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
    set out [open $report w]
    puts $out [format "%-8s %6s %6s %10s %10s" group cells sites area_um2 padded_um2]
    foreach {group sites} $padding {
        set insts [spread_group $block $group]
        set names {}
        set padded 0.0
        foreach inst $insts {
            lappend names [$inst getName]
            set master [$inst getMaster]
            set width  [expr {[$master getWidth] / double($dbu) + 2 * $sites * $site_w}]
            set padded [expr {$padded + $width * [$master getHeight] / double($dbu)}]
        }
        set_placement_padding -instances [get_cells $names] -left $sites -right $sites
        puts $out [format "%-8s %6d %6d %10.1f %10.1f" $group [llength $insts] $sites \
            [xbar_area $insts] $padded]
    }
    close $out
    puts [read [set handle [open $report]]]
    close $handle
}
