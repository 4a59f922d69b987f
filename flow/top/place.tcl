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
