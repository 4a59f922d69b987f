# ============================================================================
# flat_design.tcl : both levels linked flat, with parasitics
# ============================================================================

set mode        $::env(FLAT_MODE)
set corner      $::env(FLAT_CORNER)
set top_build   $::env(FLAT_TOP_BUILD)
set slice_build $::env(FLAT_SLICE_BUILD)
set top_sdc     $::env(FLAT_SDC)

foreach file [list $top_build/final.v $top_build/final.spef \
                  $slice_build/final.v $slice_build/final.spef $top_sdc] {
    if {![file readable $file]} {
        error "flat_design: cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Timing views, one corner a session
# ----------------------------------------------------------------------------
# No LEF is read: with LEF the link builds a database, which flattens the
# slice instances away, and read_spef -path then finds no instance.
set platform $::env(FLOW_HOME)/platforms/asap7
set library  $platform/lib/NLDM/asap7sc7p5t
foreach vt {L R SL} {
    read_liberty ${library}_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty ${library}_SEQ_${vt}VT_${corner}_nldm_220123.lib
    read_liberty ${library}_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty ${library}_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty ${library}_OA_${vt}VT_${corner}_nldm_211120.lib.gz
}

# The SRAMs have one typical view, which serves every corner.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
read_verilog $top_build/final.v
read_verilog $slice_build/final.v
if {![link_design ofb_top]} {
    error "flat_design: ofb_top does not link"
}

# A cell that no Liberty file holds is linked as an empty box, so only
# fill, decap and tap cells may be left without one.
set references {}
foreach cell [get_cells -hierarchical *] {
    dict incr references [get_property $cell ref_name]
}
set slices [get_cells -filter "ref_name == ofb_slice" *]
foreach {reference count} $references {
    if {$reference eq "ofb_slice" || [llength [get_lib_cells -quiet */$reference]] > 0} {
        continue
    }
    if {![regexp {^(FILLER|DECAP|TAPCELL)} $reference]} {
        error "flat_design: $count instances of $reference have no timing view"
    }
}
if {[llength $slices] == 0} {
    error "flat_design: ofb_top holds no ofb_slice instance"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the SDC reads
# when it is sourced, so the wires must be there first.
read_spef $top_build/final.spef
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_build/final.spef
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# The slice's SDC derates its SRAMs by 10%, since they have a typical view
# only. The top's SDC never sees them, so the derate is repeated here.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $srams
set_timing_derate -cell_delay -late  1.10 $srams

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's file is read again after the SDC, because a port load set after
# the parasitics is not timed until they are read again.
read_spef $top_build/final.spef
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_build/final.spef
}
read_spef $top_build/final.spef

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver whose net has no load, across the hierarchy too (an unused carry
# output, say), has nothing to annotate and is counted apart.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat_design: no annotation counts in the report"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    # A driver is a cell's pin or a top port; an input port that reaches no
    # cell (an unread address bit, say) has no wire to annotate.
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
        error "flat_design: unannotated driver '$name' is neither a pin nor a port"
    }
    set loads 0
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        with_output_to_variable connections {
            report_net $net
        }
        if {![regexp {Number of loads: (\d+)} $connections -> loads]} {
            error "flat_design: no load count for the net of $name"
        }
    }
    if {$loads == 0} {
        incr unloaded
    } else {
        lappend unannotated [get_full_name $pin]
    }
}
if {[llength $unannotated] + $unloaded != $listed} {
    error "flat_design: $listed unannotated drivers reported, [expr {[llength $unannotated] + $unloaded}] read"
}
set unannotated_count [expr {[llength $unannotated] + $partial}]
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
puts [format "flat_design: %s %s, %d slices, %d loaded drivers without parasitics (limit %d), %d without loads" \
          $mode $corner [llength $slices] $unannotated_count $unannotated_limit $unloaded]
foreach name [lrange $unannotated 0 19] {
    puts "flat_design: no parasitics at $name"
}
