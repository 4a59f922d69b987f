# ============================================================================
# xbar_regions.tcl : a placement region for each crossbar side
# ============================================================================
# The crossbar's first stage takes, for each lane, one candidate from the
# slices west of the row's centre (side 0, slices 0 to 3) and one from those
# east of it (side 1). Left to the placer, both sides' registers and select
# logic mix in the middle third of the south region, and the sources of
# both sides cross the centre. Here each side's first stage is fenced on its
# own side of the centre line, next to it.
#
# Procedures only: place.tcl calls xbar_side_regions before the first global
# placement.

# A register or macro: every ASAP7 flop, latch and clock gate has a CLK pin
proc xbar_is_register {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [expr {[$master findMTerm CLK] ne "NULL"}]
}

proc xbar_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    return $area
}

# First-stage registers of one side, by their names in the hierarchy
# (u_xbar.first_data[lane][side][bit])
proc xbar_side_registers {block side} {
    set registers {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp "^u_xbar\\.first_data\\\[\\d+\\\]\\\[$side\\\]\\\[\\d+\\\]" $name]} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0} {
        error "xbar_regions: no first-stage register of side $side"
    }
    return $registers
}

# Logic in front of the registers' inputs, up to the registers and ports
# that feed it
proc xbar_fanin_logic {registers} {
    set seen  [dict create]
    set logic [dict create]
    set nets  {}
    foreach inst $registers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets] > 0} {
        set net  [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[xbar_is_register $driver] || [dict exists $logic [$driver getName]]} {
                continue
            }
            dict set logic [$driver getName] $driver
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return [dict values $logic]
}

# Snap a length in um down to a multiple of step, in DBU
proc xbar_snap {microns step dbu} {
    set units [expr {round($step * $dbu)}]
    return [expr {$units * int(floor(round($microns * $dbu) / double($units)))}]
}

# One fenced region for each side: side 0 west of the centre line, side 1
# east of it, both from bottom_um to top_um. Each side holds its registers
# and the select logic that feeds only that side; logic that both sides
# share stays free. Its width follows from the cells' area at density.
proc xbar_side_regions {block bottom_um top_um density report} {
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
    set row    [lindex [$block getRows] 0]
    set site   [$row getSite]
    set site_w [expr {[$site getWidth] / double($dbu)}]
    set site_h [expr {[$site getHeight] / double($dbu)}]
    set core   [$block getCoreArea]
    set y_base [expr {[$core yMin] / double($dbu)}]
    set y0 [expr {[xbar_snap [expr {$bottom_um - $y_base + $site_h - 1e-6}] $site_h $dbu] + [$core yMin]}]
    set y1 [expr {[xbar_snap [expr {$top_um - $y_base}] $site_h $dbu] + [$core yMin]}]
    set height [expr {($y1 - $y0) / double($dbu)}]

    set members {}
    set owner   [dict create]
    foreach side {0 1} {
        set registers [xbar_side_registers $block $side]
        set logic     [xbar_fanin_logic $registers]
        dict set members $side [list $registers $logic]
        foreach inst $logic {
            dict lappend owner [$inst getName] $side
        }
    }

    set out [open $report w]
    puts $out [format "%-4s %9s %9s %9s %9s %9s %9s %9s %9s" \
        side registers logic shared area_um2 density x0_um x1_um height_um]
    foreach side {0 1} {
        lassign [dict get $members $side] registers logic
        set own {}
        set shared 0
        foreach inst $logic {
            if {[llength [dict get $owner [$inst getName]]] == 1} {
                lappend own $inst
            } else {
                incr shared
            }
        }
        set cells [concat $registers $own]
        set area  [xbar_area $cells]
        set width [expr {$area / $density / $height}]
        if {$side == 0} {
            set x1 [xbar_snap $centre $site_w $dbu]
            set x0 [expr {$x1 - [xbar_snap $width $site_w $dbu] - round($site_w * $dbu)}]
        } else {
            set x0 [xbar_snap $centre $site_w $dbu]
            set x1 [expr {$x0 + [xbar_snap $width $site_w $dbu] + round($site_w * $dbu)}]
        }
        set region [odb::dbRegion_create $block xbar_side_$side]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region xbar_side_$side]
        foreach inst $cells {
            $group addInst $inst
        }
        puts $out [format "%-4d %9d %9d %9d %9.1f %9.2f %9.3f %9.3f %9.3f" $side [llength $registers] \
            [llength $own] $shared $area [expr {$area / (($x1 - $x0) / double($dbu) * $height)}] \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $height]
    }
    close $out
}
