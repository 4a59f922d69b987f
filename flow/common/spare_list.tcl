# ============================================================================
# spare_list.tcl : list of a level's spare cells from its final database
# ============================================================================
# Reads SPARE_DB and writes SPARE_LIST: one line a spare cell with its
# instance, master, position (lower left, um), orientation, domain (the clock
# port that its group's flops are clocked from, through the tree) and tie
# net. Every group must hold the cells of spare_group_cells (outline
# settings) with their masters, tie inputs and dont_touch marks, and the
# flops must be clocked, enabled and on a chain; any other state fails.

source $::env(FLOW_SETTINGS)
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

proc spare_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set groups [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^(${prefix}_\[0-9\]+)_(\[a-z0-9\]+)\$" $name -> group kind]} {
        dict set groups $group $kind $inst
    }
}
if {[dict size $groups] == 0} {
    error "spare_list: no spare group named ${prefix}_NN in $::env(SPARE_DB)"
}

set faults {}
set lines {}
foreach group [lsort [dict keys $groups]] {
    set cells [dict get $groups $group]
    set tie_net ""
    if {[dict exists $cells tie]} {
        set tie_net [[[dict get $cells tie] findITerm L] getNet]
    }
    if {$tie_net eq "" || $tie_net eq "NULL"} {
        lappend faults "$group: no tie-low cell driving a net"
        continue
    }
    set domain ""
    foreach {kind master} $spare_group_cells {
        if {![dict exists $cells $kind]} {
            lappend faults "$group: no ${group}_$kind"
            continue
        }
        set inst [dict get $cells $kind]
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "${group}_$kind is [[$inst getMaster] getName], not $master"
        }
        if {![string match SDFH* $master]} {
            if {![$inst isDoNotTouch]} {
                lappend faults "${group}_$kind is not dont_touch"
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
                    lappend faults "${group}_$kind/[[$iterm getMTerm] getName] is not on the tie net"
                }
            }
        } else {
            if {[[$inst findITerm D] getNet] ne $tie_net} {
                lappend faults "${group}_$kind/D is not on the tie net"
            }
            set clock [[$inst findITerm CLK] getNet]
            set root [expr {$clock eq "NULL" ? "" : [spare_clock_root $clock]}]
            if {$root eq ""} {
                lappend faults "${group}_$kind/CLK reaches no clock port"
            } elseif {$domain ne "" && $root ne $domain} {
                lappend faults "$group: flops on $domain and $root"
            }
            set domain $root
            if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"
                || [[$inst findITerm QN] getNet] eq "NULL"} {
                lappend faults "${group}_$kind is not on a scan chain"
            }
        }
    }
    if {![$tie_net isDoNotTouch]} {
        lappend faults "[$tie_net getName] is not dont_touch"
    }
    foreach {kind master} $spare_group_cells {
        if {![dict exists $cells $kind]} continue
        set inst [dict get $cells $kind]
        lassign [$inst getLocation] x y
        lappend lines [format "%-18s %-22s %9.3f %9.3f %-3s %-9s %s" [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [$inst getOrient] $domain [$tie_net getName]]
    }
}

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "spare_list: $fault"
    }
    error "spare_list: [llength $faults] faults in the spare groups of $::env(SPARE_DB)"
}

set out [open $::env(SPARE_LIST) w]
puts $out [format "# %-16s %-22s %9s %9s %-3s %-9s %s" instance master x_um y_um ori domain tie_net]
foreach line $lines {
    puts $out $line
}
close $out
puts "spare_list: [dict size $groups] groups, [llength $lines] cells in $::env(SPARE_LIST)"
