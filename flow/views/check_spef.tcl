# ============================================================================
# check_spef.tcl : annotation of one level's parasitics at one corner
# ============================================================================

set level  $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set corners $corner
source flow/common/platform.tcl
if {$level eq "ofb_top"} {
    read_lef $::env(CHECK_SLICE_LEF)
    read_liberty $::env(CHECK_SLICE_LIB)
}
read_verilog $::env(CHECK_NETLIST)
link_design $level

puts "spef begin"
read_spef $::env(CHECK_SPEF)
puts "spef end"

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver whose net has no load has no wire to annotate and is listed apart
# with its load count, so that the report shows every unannotated name.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
puts $annotation
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        puts "spef driver $name unknown"
        continue
    }
    # An output pin left unconnected (an adder's unused carry) has no net,
    # which the timer returns as NULL.
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "NULL"} {
        set net ""
    }
    if {$net ne ""} {
        with_output_to_variable connections {
            report_net $net
        }
        if {![regexp {Number of loads: (\d+)} $connections -> loads]} {
            set loads unknown
        }
    }
    puts "spef driver $name loads $loads"
}
