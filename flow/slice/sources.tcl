# ============================================================================
# sources.tcl : sign-off feed points of the slice's supply
# ============================================================================
# The top level's M7 straps repeat every fifth of the slice pitch (the
# slice width and the top's channel), VDD at slice_m7_vdd from the slice's
# west edge and VSS half a strap pitch east of each VDD. Each lands on every
# M6 strap of its net.

set build $::env(SLICE_BUILD)
source $::env(FLOW_SETTINGS)
read_db $build/final.odb

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set pitch [expr {($width + $top_channel) / 5.0}]
set vdd {}
set vss {}
for {set strap 0} {$strap < 5} {incr strap} {
    lappend vdd [expr {$slice_m7_vdd + $strap * $pitch}]
    lappend vss [expr {$slice_m7_vdd + $pitch / 2 + $strap * $pitch}]
}
set source_layer M6
set landings [dict create VDD $vdd VSS $vss]
set source_file $build/power_sources.toml
source flow/common/supply_sources.tcl
