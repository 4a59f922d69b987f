# ============================================================================
# place.tcl : placement, scan stitching and repair of ofb_top
# ============================================================================

source flow/top/setup.tcl
source flow/common/top_scan.tcl
source $::env(FLOW_SETTINGS)

read_db $build/floorplan.odb
read_sdc $top_sdc
source $::env(LAYOUT_HOOKS)
stage_repair_settings top place
top_wire_values

# Outputs get a slew limit of their own, as the constraints set none and
# the ports' loads are small.
set_max_transition 100 [all_outputs]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Crossbar padding
# ----------------------------------------------------------------------------

# Where the outline settings ask for it (top_spread_padding: group and sites
# on each side), the crossbar's first stage and the return repeaters that
# feed it are padded, so that they spread over the south region (spread.tcl).
if {[info exists top_spread_padding]} {
    source flow/top/spread.tcl
    spread_padding $block $top_spread_padding $build/spread.txt
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

global_placement -density 0.55 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Where the outline settings ask for them (spare_groups_top), groups of spare
# cells go over the south region below the slices, where the first placement
# put the logic, before the chains are stitched (spares.tcl). A group's flops
# take the clock of most of the twelve flops nearest to it: hclk in the
# register port's corner, core_clk elsewhere. They join that clock's chains
# like any other flop.
if {[info exists spare_groups_top]} {
    source flow/common/spares.tcl
    set core [$block getCoreArea]
    set south_top [$core yMax]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set south_top [expr {min($south_top, [[$inst getBBox] yMin])}]
        }
    }
    set ::top_spare_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [top_scan_clock_root [[$inst findITerm CLK] getNet]]
        lassign [$inst getLocation] x y
        lappend ::top_spare_flops [list $x $y $root]
    }
    proc top_spare_clock {x y} {
        set near {}
        foreach flop $::top_spare_flops {
            lassign $flop fx fy root
            lappend near [list [expr {abs($fx - $x) + abs($fy - $y)}] $root]
        }
        set votes [dict create]
        foreach flop [lrange [lsort -integer -index 0 $near] 0 11] {
            dict incr votes [lindex $flop 1]
        }
        set root [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
        return [[[ord::get_db_block] findBTerm $root] getNet]
    }
    set keepouts {}
    if {[info exists spare_top_keepouts]} {
        set dbu [$block getDbUnitsPerMicron]
        foreach box $spare_top_keepouts {
            lappend keepouts [lmap value $box {expr {round($value * $dbu)}}]
        }
    }
    spares_insert spare_t $spare_groups_top \
        [list [list [$core xMin] [$core yMin] [$core xMax] $south_top]] top_spare_clock \
        [[$block findBTerm scan_en] getNet] $build/spares_plan.txt $keepouts
}

# Where the outline settings ask for it (top_scan_branch_last), the
# registers that the slices' outputs reach, which the tree puts on the
# slices' branches (clock_branches.tcl), close their chains, so that no
# scan hop leaves a branch for the register tree.
set branch_registers {}
if {$top_scan_branch_last} {
    source flow/top/clock_branches.tcl
    dict for {index slice} [branch_slices] {
        foreach clock [branch_group $slice] {
            dict set branch_registers [regsub {/CLK$} $clock ""] $index
        }
    }
}
top_scan_stitch $block $build/scan_chains.txt $branch_registers

# ----------------------------------------------------------------------------
# Port buffers and placement
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

global_placement -timing_driven -routability_driven -density 0.55 -pad_left 1 -pad_right 1

set keep_port_nets $top_keep_port_nets
# Where the outline settings ask for it (keep_port_nets), each port's buffer
# is held at its pin and its net is kept from repair (port_buffers.tcl).
if {$keep_port_nets} {
    source flow/common/port_buffers.tcl
    keep_port_buffers {}
    detailed_placement
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
set tie_masters {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] && $master ni $tie_masters} {
        lappend tie_masters $master
    }
}
foreach master $tie_masters {
    set library [get_name [get_property [lindex [get_lib_cells $master] 0] library]]
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout -separation 2 $library/$master/$port
}
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1             > $build/place_timing.txt
report_worst_slack -min -digits 1            >> $build/place_timing.txt
report_tns -digits 1                         >> $build/place_timing.txt
report_design_area                           >> $build/place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $build/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.txt
report_cell_usage                             > $build/place_cells.txt

write_db  $build/place.odb
write_def $build/placed.def
