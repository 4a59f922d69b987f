# ============================================================================
# floorplan.tcl : die, slice row, pins and blockages of ofb_top
# ============================================================================

source flow/top/setup.tcl
source $::env(FLOW_SETTINGS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(SLICE_LEF)

read_verilog $build/synth.v
link_design ofb_top
read_sdc $top_sdc
top_wire_values

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

# Macro origins snap to 0.576 um, the common pitch of the M3, M5 and M7
# tracks in x and of the M4 and M6 tracks in y, so that slice pins land on
# the top's tracks.
proc snap {microns} {
    return [expr {0.576 * round($microns / 0.576)}]
}

# ----------------------------------------------------------------------------
# Slices by index
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ofb_slice"} continue
    if {![regexp {\[(\d+)} [$inst getName] -> index]} {
        error "floorplan: no slice index in [$inst getName]"
    }
    lappend slices [list $index $inst]
}
set slices [lmap pair [lsort -integer -index 0 $slices] { lindex $pair 1 }]
set slice_count [llength $slices]
if {$slice_count == 0} {
    error "floorplan: no ofb_slice instance"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width  [expr {[$slice_master getWidth]  / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Slice pitch is the slice width plus one channel. The north strip holds the
# tributary port buffers and the south region the top's own logic, sized by
# the routing of the read return into the crossbar. The three are settings
# of the outline.
set channel      $top_channel
set north_strip  $top_north_strip
set south_region $top_south_region
set core_margin  0.54

set slice_pitch [expr {$slice_width + $channel}]
set die_width   [expr {ceil($slice_count * $slice_pitch)}]
set die_height  [expr {$south_region + $slice_height + $north_strip}]
if {$die_height < $die_width / 2.0} {
    set south_region [expr {$die_width / 2.0 - $slice_height - $north_strip}]
    set die_height   [expr {$die_width / 2.0}]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um, south region %.3f um" \
          $die_width $die_height $slice_width $slice_height $south_region]

# ----------------------------------------------------------------------------
# Slice row along the north edge
# ----------------------------------------------------------------------------

# The pitch itself snaps, so that every slice sits on the same tracks and
# the grid's straps land at the same places in each of them.
set slice_pitch [snap $slice_pitch]
set slice_first [snap [expr {($die_width - ($slice_count - 1) * $slice_pitch - $slice_width) / 2.0}]]
set slice_y     [snap [expr {$die_height - $north_strip - $slice_height}]]
set slice_x     {}
for {set index 0} {$index < $slice_count} {incr index} {
    set inst [lindex $slices $index]
    set x [expr {$slice_first + $slice_pitch * $index}]
    lappend slice_x $x
    $inst setOrient R0
    $inst setLocation [to_dbu $x] [to_dbu $slice_y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f" [$inst getName] $x $slice_y]
}

# Channels and both end gaps hold no logic.
set row_bottom [to_dbu $slice_y]
set row_top    [to_dbu [expr {$slice_y + $slice_height}]]
set gap_start  0
for {set index 0} {$index <= $slice_count} {incr index} {
    if {$index < $slice_count} {
        set gap_end [to_dbu [lindex $slice_x $index]]
    } else {
        set gap_end [to_dbu $die_width]
    }
    if {$gap_end > $gap_start} {
        odb::dbBlockage_create $block $gap_start $row_bottom $gap_end $row_top
    }
    if {$index < $slice_count} {
        set gap_start [to_dbu [expr {[lindex $slice_x $index] + $slice_width}]]
    }
}

# Rows vanish under the slices, in the channels and in a thin halo above
# and below the row, so no short row is left without taps.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [expr {($slice_pitch - $slice_width) / 2.0 + 0.1}] \
    -halo_width_y 1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin widths come from each layer's width table, so that the router's wire
# under a pin is legal without the pin's own shape.
proc pin {name layer x y} {
    switch $layer {
        M4      { set size {0.3 0.024} }
        M5      { set size {0.024 0.3} }
        M6      { set size {0.8 0.16} }
        default { error "floorplan: no pin size on $layer" }
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
        -force_to_die_boundary -placed_status
}

# x of the slice pin that a top port's net reaches, or empty
proc slice_pin_x {port} {
    set net [[$::block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "ofb_slice"} {
            set box [$iterm getBBox]
            return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        }
    }
    return ""
}

# Tributary ports on the north edge, each slice's pins straight above its
# own, in slice order from west to east
for {set index 0} {$index < $slice_count} {incr index} {
    set ports [list trib_valid\[$index\] trib_ready\[$index\] trib_sof\[$index\] trib_mfs\[$index\]]
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend ports trib_data\[[expr {128 * $index + $bit}]\]
    }
    set left  [expr {[lindex $slice_x $index] + 0.5}]
    set step  [expr {($slice_width - 1.0) / [llength $ports]}]
    set place 0
    foreach port $ports {
        set x [slice_pin_x $port]
        if {$x eq ""} {
            set x [expr {$left + $step * ($place + 0.5)}]
        }
        pin $port M5 $x $die_height
        incr place
    }
}

# Line bus on the south edge, middle third, lanes west to east
set ports {line_sof}
for {set lane 0} {$lane < 5} {incr lane} {
    lappend ports line_valid\[$lane\]
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend ports line_data\[[expr {128 * $lane + $bit}]\]
    }
}
set left [expr {$die_width / 3.0}]
set step [expr {$die_width / 3.0 / [llength $ports]}]
set place 0
foreach port $ports {
    pin $port M5 [expr {$left + $step * ($place + 0.5)}] 0
    incr place
}

# West edge from the south corner upwards: core clock, scan and test,
# the register port, then its clock and both resets.
pin core_clk M6 0 1.5

# The first y and pitch of each group are settings of the outline, so that
# the groups stay below the slice row.
set ports {scan_en test_mode}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend ports scan_in\[$chain\] scan_out\[$chain\]
}
lassign $top_test_pins first step
set place 0
foreach port $ports {
    pin $port M4 0 [expr {$first + $step * $place}]
    incr place
}

set ports {hsel hwrite hready hreadyout hresp}
foreach {bus width} {htrans 2 hsize 3 hburst 3 hprot 4 haddr 12 hwdata 32 hrdata 32} {
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend ports $bus\[$bit\]
    }
}
lassign $top_ahb_pins first step
set place 0
foreach port $ports {
    pin $port M4 0 [expr {$first + $step * $place}]
    incr place
}

foreach port {hclk hresetn core_rst_n} y $top_clock_pins {
    pin $port M4 0 $y
}

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------

source flow/top/pdn.tcl

set scan_enable scan_en
source flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Repeater bands
# ----------------------------------------------------------------------------

# Request, status and first return repeaters of each slice stay in a band
# right under it, so that its return leaves the slice edge at once.
set band_height 12.0
set band_top    [expr {$slice_y - 1.08}]
for {set index 0} {$index < $slice_count} {incr index} {
    set region [odb::dbRegion_create $block slice_repeaters_$index]
    odb::dbBox_create $region \
        [to_dbu [lindex $slice_x $index]] [to_dbu [expr {$band_top - $band_height}]] \
        [to_dbu [expr {[lindex $slice_x $index] + $slice_width}]] [to_dbu $band_top]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region slice_repeaters_$index]
    foreach inst [$block getInsts] {
        if {![regexp {^g_slice\\?\[(\d+)\\?\]\.u_return_pipe\.([a-z_]+)} [$inst getName] -> owner register]} continue
        if {$owner == $index && $register ne "return_data"} {
            $group addInst $inst
        }
    }
    puts "floorplan: [llength [$group getInsts]] repeaters under slice $index"
}

# ----------------------------------------------------------------------------
# Crossbar sides
# ----------------------------------------------------------------------------

# Where the outline settings give a band (top_xbar_band: bottom and top in
# um, and the density), each side's first stage of the crossbar gets a
# region on its own side of the centre line (xbar_regions.tcl).
if {[llength $top_xbar_band] > 0} {
    source flow/top/xbar_regions.tcl
    xbar_side_regions $block {*}$top_xbar_band $build/floorplan_xbar.txt
    puts [read [set handle [open $build/floorplan_xbar.txt]]]
    close $handle
}

write_db  $build/floorplan.odb
write_def $build/floorplan.def
