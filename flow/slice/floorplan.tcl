# ============================================================================
# floorplan.tcl : slice outline, macros, pins, taps and scan swap
# ============================================================================

set build $::env(SLICE_BUILD)
set_thread_count $::env(THREADS)
source flow/common/platform.tcl
source $::env(FLOW_SETTINGS)

read_verilog $build/synth.v
link_design ofb_slice
read_sdc constraints/ofb_slice.sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The width is a setting of the outline (slice_sites). The height follows
# from the starting utilization of 62%, counted as standard cells and macros
# of the synthesized netlist over the core, each flop at the size of the
# scan flop that replaces it below, in whole rows (an even count where
# slice_even_rows is set).
set site_width  0.054
set row_height  0.270
set utilization 0.62
set core_margin [expr {2 * $row_height}]

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavour]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die_width  [expr {$slice_sites * $site_width}]
set core_rows  [expr {int(ceil(($cell_area + $macro_area) / $utilization / $die_width / $row_height))}]
if {$slice_even_rows} {
    set core_rows [expr {$core_rows + $core_rows % 2}]
}
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
          $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Two banks stacked, bank 0 to the north. The even (A) macros are mirrored so
# that their pins face east into the logic channel, and the odd (B) macros
# face west into it. The check macro stands east of its B macro with its
# pins towards it. Macro origins lie on a 2.16 um grid, which holds both the
# row height and the M4 track pitch, so every macro pin sits on a track.
set macro_grid 2.16
set channel    $slice_channel

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc macro_of {master bank half} {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        set name [get_full_name $cell]
        if {[regexp "g_bank.$bank.\\.u_$half\\." $name]} {
            return $name
        }
    }
    error "floorplan: no $master for bank $bank half $half"
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size fakeram_256x128] data_width data_height
lassign [master_size fakeram7_256x32] check_width check_height

set bank_pitch [expr {ceil($data_height / $macro_grid) * $macro_grid + $slice_bank_gap}]
set free       [expr {$core_rows * $row_height - $bank_pitch - $data_height}]
set bank1_y    [expr {[snap [expr {$core_margin + $slice_south_share * $free}] $macro_grid]}]
set even_x     0.0
set odd_x      [expr {$data_width + $channel}]
set check_x    [expr {$die_width - $check_width}]

foreach bank {0 1} {
    set y [expr {$bank1_y + (1 - $bank) * $bank_pitch}]
    set check_y [snap [expr {$y + ($data_height - $check_height) / 2}] $macro_grid]
    place_macro -macro_name [macro_of fakeram_256x128 $bank even] -location [list $even_x $y] -orientation MY
    place_macro -macro_name [macro_of fakeram_256x128 $bank odd] -location [list $odd_x $y] -orientation R0
    place_macro -macro_name [macro_of fakeram7_256x32 $bank check] -location [list $check_x $check_y] -orientation R0
}

set macros_south $bank1_y
set macros_north [expr {$bank1_y + $bank_pitch + $data_height}]
set channel_west $data_width
set channel_east [expr {$data_width + $channel}]

# ----------------------------------------------------------------------------
# Rows, blockages and taps
# ----------------------------------------------------------------------------
# Rows beside the macros are cut slice_macro_halo um away from them (a
# setting of the outline), leaving the macro pins' escapes to the router.
# Every row segment gets a tap cell as its end cap, so even the short rows
# between the B and check macros stay within the tap distance.
cut_rows -halo_width_x $slice_macro_halo -halo_width_y 0.54 -row_min_width 2.0

# The middle of the channel carries the vertical wires between the banks.
# A soft blockage keeps logic out of it and lets repair put buffers there.
# Its half width is a setting of the outline.
set corridor_west [snap [expr {$channel_west + $channel / 2 - $slice_corridor}] $site_width]
set corridor_east [snap [expr {$channel_west + $channel / 2 + $slice_corridor}] $site_width]
create_blockage -region [list $corridor_west $macros_south $corridor_east $macros_north] -soft

tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Scan flops and supply
# ----------------------------------------------------------------------------
set scan_enable scan_en
source flow/common/scan_swap.tcl

source flow/slice/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]

proc strap_spans {layer axis} {
    global block dbu
    set spans {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {$axis eq "x"} {
                    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
                } else {
                    lappend spans [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
                }
            }
        }
    }
    return [lsort -unique -real -index 0 $spans]
}

# Edge pins go on M5 tracks (offset 0.012, pitch 0.048) that stay 0.1 um
# clear of the M5 straps, spread evenly between x0 and x1, 0.3 um deep.
set m5_straps [strap_spans M5 x]
proc place_edge {pins edge x0 x1} {
    global die_height m5_straps
    set tracks {}
    for {set x [expr {0.012 + ceil(($x0 - 0.012) / 0.048) * 0.048}]} {$x <= $x1} {set x [expr {$x + 0.048}]} {
        set clear 1
        foreach span $m5_straps {
            if {$x > [lindex $span 0] - 0.1 && $x < [lindex $span 1] + 0.1} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend tracks $x
        }
    }
    set count [llength $pins]
    if {[llength $tracks] < $count} {
        error "floorplan: $count pins for [llength $tracks] free tracks on the $edge edge"
    }
    set y [expr {$edge eq "north" ? $die_height - 0.15 : 0.15}]
    set step [expr {double([llength $tracks]) / $count}]
    set index 0
    foreach pin $pins {
        set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        place_pin -pin_name $pin -layer M5 -location [list $x $y] -pin_size {0.024 0.3}
        incr index
    }
}

proc bits {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Tributary input, north edge
set north [concat [lrange [bits trib_data 128] 0 63] \
               trib_valid trib_ready trib_sof trib_mfs \
               [lrange [bits trib_data 128] 64 127]]
place_edge $north north 1.0 [expr {$die_width - 1.0}]

# Test ports at the west end of the south edge, where the top's test pins are
set south [concat [bits scan_in 4] [bits scan_out 4] scan_en test_mode \
               [lrange [bits rd_data 256] 0 127] \
               rst_n rd_valid [bits rd_count 2] \
               cfg_valid [bits cfg_addr 4] [bits cfg_data 32] cfg_load cfg_run cfg_arm \
               cfg_switch [bits cfg_switch_multiframe 6] \
               [bits st_committed 11] [bits st_multiframe 6] st_started st_swapped \
               st_sof_seen st_mfs_seen st_marker_error \
               [bits st_ecc_corrected 2] [bits st_ecc_uncorrectable 2] \
               [lrange [bits rd_data 256] 128 255]]
place_edge $south south 1.0 [expr {$die_width - 1.0}]

# The clock enters on M6 at the slice's centre, from the top's M7 spur, on
# the M6 track nearest the middle of the gap between two supply straps.
set clock_x [expr {$die_width / 2}]
set m6_straps [strap_spans M6 y]
set best {}
foreach lower [lrange $m6_straps 0 end-1] upper [lrange $m6_straps 1 end] {
    set middle [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]
    set distance [expr {abs($middle - $die_height / 2)}]
    if {[lindex $upper 0] > [lindex $lower 1] && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $middle $distance]
    }
}
if {$best eq ""} {
    error "floorplan: no gap between M6 straps for the clock pin"
}
set clock_y [lindex $best 0]
set clock_y [expr {0.016 + round(($clock_y - 0.016) / 0.064) * 0.064}]
place_pin -pin_name core_clk -layer M6 -location [list $clock_x $clock_y] -pin_size {0.8 0.16}

set unplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    error "floorplan: $unplaced ports without a pin"
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $build/floorplan.odb
write_def $build/floorplan.def
