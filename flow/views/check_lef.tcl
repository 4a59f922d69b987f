# ============================================================================
# check_lef.tcl : load one level's abstract LEF
# ============================================================================

set level $::env(CHECK_LEVEL)
set physical 1
set corners SS
source flow/common/platform.tcl
if {$level eq "ofb_top"} {
    read_lef $::env(CHECK_SLICE_LEF)
}
read_lef $::env(CHECK_LEF)

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "check_lef: no macro $level in $::env(CHECK_LEF)"
}
puts [format "lef size %.3f %.3f" [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]

foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    puts "lef pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes"
}

set layers {}
foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
}
dict for {layer count} $layers {
    puts "lef obstruction $layer $count"
}
