# ============================================================================
# clock_tree.tcl : buffers, wire and sinks of a routed top's clocks
# ============================================================================
# Run in a timing session with CLOCK_TREE_DB (a final database) and
# CLOCK_TREE_OUT, which gets a row a clock and, in CLOCK_TREE_OUT.cells,
# the name of every tree cell. Each clock is walked from its port through buffers,
# inverters and clock gates. Every other pin that a clock net reaches is a
# sink: a register's clock pin, or a slice's clock pin.

read_db $::env(CLOCK_TREE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tree_node {master} {
    return [regexp {^(BUF|INV|HB|ICG)} [$master getName]]
}

set out   [open $::env(CLOCK_TREE_OUT) w]
set cells [open $::env(CLOCK_TREE_OUT).cells w]
puts $out [format "%-9s %8s %8s %10s %12s %8s %8s %8s" clock nets buffers buf_um2 wire_um flops macros gates]

foreach clock {core_clk hclk} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock_tree: no net on port $clock"
    }
    set queue [list [$port getNet]]
    set seen  [dict create]
    set nets 0
    set buffers 0
    set gates 0
    set area 0.0
    set wire 0
    set flops 0
    set macros 0
    set unrouted 0
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        incr nets

        # Routed length of the net
        set routing [$net getWire]
        if {$routing eq "NULL"} {
            incr unrouted
        } else {
            incr wire [$routing getLength]
        }

        # Loads: tree cells carry the walk on, the rest are sinks
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr macros
            } elseif {[tree_node $master]} {
                if {[string match ICG* [$master getName]]} {
                    if {[$iterm getMTerm] ne [$master findMTerm CLK]} {
                        continue
                    }
                    incr gates
                } else {
                    incr buffers
                }
                set area [expr {$area + [$master getArea] / double($dbu) / $dbu}]
                puts $cells [$inst getName]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[$master isSequential]} {
                incr flops
            } else {
                error "clock_tree: $clock reaches [$inst getName] ([$master getName]), neither tree cell nor register"
            }
        }
    }
    if {$unrouted > 0} {
        error "clock_tree: $unrouted nets of $clock have no routing"
    }
    puts $out [format "%-9s %8d %8d %10.1f %12.1f %8d %8d %8d" $clock $nets $buffers $area \
        [expr {$wire / double($dbu)}] $flops $macros $gates]
}
close $out
close $cells
