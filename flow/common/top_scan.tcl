# ============================================================================
# top_scan.tcl : scan chains of ofb_top by clock and location
# ============================================================================

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------

# The port that a clock pin's net comes from, through clock gates and
# buffers
proc top_scan_clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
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

# Units in a serpentine through x strips, one strip for each chain, with
# rows of band dbu inside a strip. Units whose first flop is named in last
# (names without escapes) close their chain, in the same order.
proc top_scan_order {units chains band {last {}}} {
    set by_x [lsort -real -index 1 $units]
    set size [expr {int(ceil([llength $by_x] / double($chains)))}]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $by_x [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set keyed {}
        foreach unit $strip {
            lassign $unit insts x y
            set row [expr {int($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $row $along $insts]
        }
        set chain_flops {}
        set closing {}
        foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            set insts [lindex $item 2]
            if {[dict exists $last [string map {\\ ""} [[lindex $insts 0] getName]]]} {
                lappend closing {*}$insts
            } else {
                lappend chain_flops {*}$insts
            }
        }
        lappend ordered [concat $chain_flops $closing]
    }
    return $ordered
}

# The flop whose data pin a first stage reaches, through at most two gates
proc top_scan_second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$iterm getMTerm] getName] eq "D" && $inst ne $first} {
                        return $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    error "top_scan: [$first getName] reaches no second stage"
}

# A synchronizer's first stage must feed its own second stage and nothing
# else, so the two go into a chain as one unit, first stage ahead. No chain
# then ends on a first stage.
proc top_scan_units {flops} {
    set firsts {}
    set units {}
    foreach flop $flops {
        if {[string match *first_stage* [[lindex $flop 0] getName]]} {
            lappend firsts [lindex $flop 0]
        } else {
            lappend units [list [list [lindex $flop 0]] [lindex $flop 1] [lindex $flop 2]]
        }
    }
    foreach first $firsts {
        set second [top_scan_second_stage $first]
        set index [lsearch -exact -index {0 0} $units $second]
        if {$index < 0} {
            error "top_scan: second stage [$second getName] is taken twice"
        }
        set unit [lindex $units $index]
        set units [lreplace $units $index $index [list [list $first $second] {*}[lrange $unit 1 2]]]
    }
    return $units
}

proc top_scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "top_scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_net]
        $bterm connect $net
    }
    return $net
}

# scan_out of a top chain is scan_en AND the chain's last QN, as the RTL has
# it for the slices' chains. The RTL ties the top chains' outputs low, so the
# port is cut from that tie and gets a gate and a net of its own.
proc top_scan_output {block port last_flop} {
    set bterm [$block findBTerm $port]
    set old   [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        if {[llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$old getITerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
    }
    # Bracket-free names, since a bracket inside a name is read as a bus
    # index by the extractor and the power analysis
    regexp {\[([0-9]+)\]} $port -> chain_index
    set out_net [odb::dbNet_create $block scan_out_gated_$chain_index]
    $bterm connect $out_net

    set master [[$block getDataBase] findMaster AND2x2_ASAP7_75t_R]
    set gate   [odb::dbInst_create $block $master scan_out_gate_$chain_index]
    set chain_net [[$last_flop findITerm QN] getNet]
    if {$chain_net eq "NULL"} {
        set chain_net [odb::dbNet_create $block scan_out_chain_$chain_index]
        odb::dbITerm_connect [$last_flop findITerm QN] $chain_net
    }
    odb::dbITerm_connect [$gate findITerm A] $chain_net
    odb::dbITerm_connect [$gate findITerm B] [[$block findBTerm scan_en] getNet]
    odb::dbITerm_connect [$gate findITerm Y] $out_net

    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $gate setLocation [expr {[$pin_box xMax] + 2 * [$block getDbUnitsPerMicron]}] [$pin_box yMin]
    $gate setPlacementStatus PLACED
}

# Chains 32 to 38 take the core_clk flops and chain 39 the hclk flops.
proc top_scan_stitch {block chain_file {last {}}} {
    set groups [dict create core_clk {} hclk {}]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [top_scan_clock_root [[$inst findITerm CLK] getNet]]
        if {![dict exists $groups $root]} {
            error "top_scan_stitch: [$inst getName] is clocked from '$root'"
        }
        lassign [$inst getLocation] x y
        dict lappend groups $root [list $inst $x $y]
    }

    set band [expr {5.4 * [$block getDbUnitsPerMicron]}]
    set chains [concat \
        [top_scan_order [top_scan_units [dict get $groups core_clk]] 7 $band $last] \
        [top_scan_order [top_scan_units [dict get $groups hclk]] 1 $band]]

    set listing [open $chain_file w]
    set chain_index 32
    foreach flops $chains {
        if {[llength $flops] == 0} {
            error "top_scan_stitch: chain $chain_index is empty"
        }
        if {[string match *first_stage* [[lindex $flops end] getName]]} {
            error "top_scan_stitch: chain $chain_index ends on a first stage"
        }
        set previous [top_scan_port_net $block scan_in\[$chain_index\]]
        foreach flop $flops {
            set si [$flop findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            odb::dbITerm_connect $si $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$flop getName]_qn]
                odb::dbITerm_connect [$flop findITerm QN] $previous
            }
        }
        top_scan_output $block scan_out\[$chain_index\] [lindex $flops end]
        puts "top_scan_stitch: chain $chain_index has [llength $flops] flops, ends on [[lindex $flops end] getName]"
        puts $listing "chain $chain_index [llength $flops] scan_in\[$chain_index\] scan_out\[$chain_index\]"
        foreach flop $flops {
            puts $listing "  [$flop getName]"
        }
        incr chain_index
    }
    close $listing
}
