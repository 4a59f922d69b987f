# ============================================================================
# spares.tcl : groups of spare cells, added after the first global placement
# ============================================================================
# A group is the cells of spare_group_cells (outline settings): one tie-low
# cell whose net (GROUP_low) ties every input of the group, gates whose outputs stay
# open, and scan flops. Groups go where the placed logic is, at a roughly
# even pitch, each packed on the free sites nearest its target, and are
# held there (FIRM), so that later placement and legalisation work round
# them. The tie cell, the gates and the tie net are kept from removal and
# resizing by every repair stage (dont_touch). The flops are left free for
# the tree builder: they are clocked from their domain's clock net, which
# the tree builder turns into a local leaf, get the scan enable on SE and
# are stitched into their domain's chain with the other flops.
#
# spares_insert takes the level's prefix, the number of groups, the boxes
# (dbu) where groups may go, a command that names the clock net of a point,
# the scan enable's net, a file for the plan's report and, optionally, boxes
# (dbu) that no group's tile may take its target in.

proc spares_cells_of {box} {
    set block [ord::get_db_block]
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isFixed]} continue
        if {[string match TAP* [$master getName]]} continue
        lassign [$inst getLocation] x y
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        lappend points [list $x $y]
    }
    return $points
}

# Tiles of pitch p over a box; each tile that holds at least a quarter of
# the mean count of the tiles that hold logic is a candidate, ranked by its
# count. Returns {count {x y cells} ...}, the centroid of each candidate's
# logic.
proc spares_tiles {points box pitch} {
    lassign $box x0 y0 x1 y1
    set nx [expr {max(1, int(round(($x1 - $x0) / double($pitch))))}]
    set ny [expr {max(1, int(round(($y1 - $y0) / double($pitch))))}]
    set tx [expr {($x1 - $x0) / double($nx)}]
    set ty [expr {($y1 - $y0) / double($ny)}]
    set tiles [dict create]
    foreach point $points {
        lassign $point x y
        set i [expr {min($nx - 1, int(($x - $x0) / $tx))}]
        set j [expr {min($ny - 1, int(($y - $y0) / $ty))}]
        dict lappend tiles "$i $j" $point
    }
    if {[dict size $tiles] == 0} {
        return {}
    }
    set mean [expr {[llength $points] / double([dict size $tiles])}]
    set found {}
    dict for {key members} $tiles {
        if {[llength $members] < 0.25 * $mean} continue
        set sx 0.0; set sy 0.0
        foreach point $members {
            set sx [expr {$sx + [lindex $point 0]}]
            set sy [expr {$sy + [lindex $point 1]}]
        }
        set n [llength $members]
        lappend found [list [expr {round($sx / $n)}] [expr {round($sy / $n)}] $n]
    }
    return [lsort -integer -decreasing -index 2 $found]
}

# Group targets: the largest pitch whose candidate tiles number at least
# count, then the count fullest of them
proc spares_targets {points boxes count {keepouts {}}} {
    set targets {}
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set pitch [expr {sqrt($area / $count)}]
    for {set step 0} {$step < 60} {incr step} {
        set found {}
        foreach box $boxes {
            set inside {}
            lassign $box x0 y0 x1 y1
            foreach point $points {
                lassign $point x y
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    lappend inside $point
                }
            }
            foreach tile [spares_tiles $inside $box $pitch] {
                lassign $tile x y
                set kept 1
                foreach keepout $keepouts {
                    lassign $keepout k0 k1 k2 k3
                    if {$x >= $k0 && $x < $k2 && $y >= $k1 && $y < $k3} {
                        set kept 0
                    }
                }
                if {$kept} {
                    lappend found $tile
                }
            }
        }
        if {[llength $found] >= $count} {
            set found [lsort -integer -decreasing -index 2 $found]
            return [list $pitch [lrange $found 0 [expr {$count - 1}]]]
        }
        set pitch [expr {$pitch * 0.95}]
    }
    error "spares: no pitch gives $count groups"
}

# Rows inside the boxes, each with its blocked x ranges: fixed cells and
# placement blockages (hard and soft). Returns a dict row -> {x0 x1 cuts}.
proc spares_rows {boxes} {
    set block [ord::get_db_block]
    set blocked {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set b [$inst getBBox]
        lappend blocked [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        lappend blocked [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set rb [$row getBBox]
        set rx0 [$rb xMin]; set ry0 [$rb yMin]; set rx1 [$rb xMax]; set ry1 [$rb yMax]
        set cy [expr {($ry0 + $ry1) / 2}]
        set inside 0
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$cy >= $y0 && $cy < $y1 && $rx1 > $x0 && $rx0 < $x1} {
                set inside 1
                set rx0 [expr {max($rx0, $x0)}]
                set rx1 [expr {min($rx1, $x1)}]
            }
        }
        if {$inside} {
            dict set rows $row [list $rx0 $rx1 {}]
        }
    }
    foreach b $blocked {
        lassign $b bx0 by0 bx1 by1
        dict for {row span} $rows {
            set rb [$row getBBox]
            lassign $span rx0 rx1 cuts
            if {$by1 <= [$rb yMin] || $by0 >= [$rb yMax] || $bx1 <= $rx0 || $bx0 >= $rx1} continue
            lappend cuts [list $bx0 $bx1]
            dict set rows $row [list $rx0 $rx1 $cuts]
        }
    }
    return $rows
}

# Free site spans of the rows whose centre lies within reach (dbu) of y:
# {row x_lo x_hi} triples
proc spares_free_spans {rows y reach} {
    set spans {}
    dict for {row span} $rows {
        set rb [$row getBBox]
        if {abs(([$rb yMin] + [$rb yMax]) / 2 - $y) > $reach} continue
        lassign $span rx0 rx1 cuts
        set x $rx0
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut c0 c1
            if {$c0 > $x} {
                lappend spans [list $row $x $c0]
            }
            set x [expr {max($x, $c1)}]
        }
        if {$x < $rx1} {
            lappend spans [list $row $x $rx1]
        }
    }
    return $spans
}

# Places one cell on the free sites nearest the target, snapped to the
# row's sites, and marks them taken. Cells of a group placed in turn so
# pack round their target over as many rows as the free sites need.
proc spares_place_cell {inst target rowsVar} {
    upvar $rowsVar rows
    set width [[$inst getMaster] getWidth]
    lassign $target tx ty
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set best ""
    foreach reach [list [expr {10 * $dbu}] [expr {40 * $dbu}] [expr {1000 * $dbu}]] {
        foreach span [spares_free_spans $rows $ty $reach] {
            lassign $span row x0 x1
            set site [[$row getSite] getWidth]
            set origin [lindex [$row getOrigin] 0]
            set lo [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
            set hi [expr {$origin + int(floor(($x1 - $origin) / double($site))) * $site}]
            if {$hi - $lo < $width} continue
            set start [expr {$origin + int(round(($tx - $width / 2 - $origin) / double($site))) * $site}]
            set start [expr {max($lo, min($start, $hi - $width))}]
            set rb [$row getBBox]
            set cost [expr {abs($start + $width / 2 - $tx) + abs(([$rb yMin] + [$rb yMax]) / 2 - $ty)}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $row $start]
                set best_cost $cost
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        error "spares: no free sites for [$inst getName] near $target"
    }
    lassign $best row x
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    lassign [dict get $rows $row] rx0 rx1 cuts
    lappend cuts [list $x [expr {$x + $width}]]
    dict set rows $row [list $rx0 $rx1 $cuts]
}

proc spares_insert {prefix count boxes clock_of enable_net report {keepouts {}}} {
    global spare_group_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    set points {}
    foreach box $boxes {
        lappend points {*}[spares_cells_of $box]
    }
    lassign [spares_targets $points $boxes $count $keepouts] pitch targets

    set rows [spares_rows $boxes]
    set placed 0
    set out [open $report w]
    puts $out [format "spares: %d groups of %d cells, tile pitch %.1f um, %d placed cells in the boxes" \
        $count [expr {[llength $spare_group_cells] / 2}] [expr {$pitch / $dbu}] [llength $points]]
    set index 0
    set area 0.0
    foreach target [lsort -integer -index 0 $targets] {
        lassign $target tx ty logic
        set group [format "%s_%02d" $prefix $index]
        set tie_net [odb::dbNet_create $block ${group}_low]
        set clock_net [{*}$clock_of $tx $ty]
        set insts {}
        set tie_inst ""
        foreach {kind name} $spare_group_cells {
            set master [$db findMaster $name]
            if {$master eq "NULL"} {
                error "spares: no master $name"
            }
            set inst [odb::dbInst_create $block $master ${group}_$kind]
            lappend insts $inst
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            if {[string match TIELO* $name]} {
                [$inst findITerm L] connect $tie_net
                set tie_inst $inst
            } elseif {[string match SDFH* $name]} {
                [$inst findITerm D] connect $tie_net
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $enable_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
        }
        # Kept once connected: the tie cell, the gates and the tie net
        foreach inst $insts {
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                $inst setDoNotTouch 1
            }
        }
        $tie_net setDoNotTouch 1
        if {$tie_inst eq ""} {
            error "spares: the group has no tie-low cell"
        }
        foreach inst $insts {
            spares_place_cell $inst [list $tx $ty] rows
        }
        incr placed [llength $insts]
        set gx0 ""; set gy0 ""; set gx1 ""; set gy1 ""
        foreach inst $insts {
            set b [$inst getBBox]
            if {$gx0 eq "" || [$b xMin] < $gx0} { set gx0 [$b xMin] }
            if {$gy0 eq "" || [$b yMin] < $gy0} { set gy0 [$b yMin] }
            if {$gx1 eq "" || [$b xMax] > $gx1} { set gx1 [$b xMax] }
            if {$gy1 eq "" || [$b yMax] > $gy1} { set gy1 [$b yMax] }
        }
        puts $out [format "  %s in (%.2f %.2f) - (%.2f %.2f) um, target (%.2f, %.2f), %d placed cells in its tile, clock %s" \
            $group [expr {$gx0 / double($dbu)}] [expr {$gy0 / double($dbu)}] \
            [expr {$gx1 / double($dbu)}] [expr {$gy1 / double($dbu)}] \
            [expr {$tx / double($dbu)}] [expr {$ty / double($dbu)}] $logic [$clock_net getName]]
        incr index
    }
    puts $out [format "spares: %d cells, %.2f um2" $placed $area]
    close $out
    puts "spares: $index groups, $placed cells, [format %.2f $area] um2 ($report)"
}
