# ============================================================================
# check_paths.tcl : setup slack of each port group and port
# ============================================================================

source $::env(CHECK_GROUPS)
foreach group $groups {
    lassign $group name direction clock patterns
    set ports [get_ports $patterns]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    puts "path begin $name [llength $ports]"
    report_checks $side $ports -path_delay max -format full -digits 2
    puts "path end $name"

    foreach port $ports {
        set paths [find_timing_paths $side $port -path_delay max]
        if {[llength $paths] == 0} {
            puts "port $name [get_full_name $port] none"
        } else {
            puts [format "port %s %s %.2f" $name [get_full_name $port] [get_property [lindex $paths 0] slack]]
        }
    }
}
