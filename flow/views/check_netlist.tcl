# ============================================================================
# check_netlist.tcl : link one level's netlist and read its constraints
# ============================================================================

set level $::env(CHECK_LEVEL)
set physical 1
set corners SS
source flow/common/platform.tcl
if {$level eq "ofb_top"} {
    read_lef $::env(CHECK_SLICE_LEF)
    read_liberty $::env(CHECK_SLICE_LIB)
}
read_verilog $::env(CHECK_NETLIST)
link_design $level

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    puts "netlist port [$bterm getName] [$bterm getIoType]"
}
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
puts "netlist instances [llength [$block getInsts]] masters [dict size $masters]"
puts "netlist scan flops [tcl::mathop::+ 0 {*}[lmap {name count} $masters {expr {[string match SDF* $name] ? $count : 0}}]]"

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The file is read into a netlist that holds nothing of the flow, so a
# reference that it cannot resolve shows as a warning between the marks.
if {[info exists ::env(CHECK_SDC)]} {
    set mode $::env(CHECK_MODE)
    puts "sdc begin $mode"
    read_sdc $::env(CHECK_SDC)
    puts "sdc end $mode"
    foreach clock [all_clocks] {
        puts "sdc clock $mode [get_name $clock] [get_property $clock period]"
    }
}
