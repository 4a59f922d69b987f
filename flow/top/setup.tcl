# ============================================================================
# setup.tcl : libraries, corners and wire values of ofb_top
# ============================================================================

set platform $::env(PLATFORM_DIR)
set build    $::env(TOP_BUILD)
set top_sdc  $::env(TOP_SDC)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

define_corners slow fast

foreach {corner tag slice_lib} [list slow SS $::env(SLICE_LIB_SS) fast FF $::env(SLICE_LIB_FF)] {
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
            read_liberty -corner $corner [lindex $files 0]
        }
    }
    if {$slice_lib ne ""} {
        read_liberty -corner $corner $slice_lib
    }
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Extraction into SPEF: the layout tool's own, or OpenROAD's RCX run on the
# written DEF (rcx_extract.tcl) where the outline settings ask for the
# extraction of sign-off (top_rcx).
proc top_extract {def spef} {
    global build platform top_rcx
    if {$top_rcx} {
        write_def $def
        set ::env(RCX_DEF)  $def
        set ::env(RCX_LEFS) $::env(SLICE_LEF)
        set ::env(RCX_SPEF) $spef
        set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
        file delete -force $spef
        if {[catch {exec openroad -no_splash -no_init -threads $threads -exit \
                        flow/common/rcx_extract.tcl > $spef.log 2>@1} message]} {
            error "extraction of $def failed: $message (log $spef.log)"
        }
        if {![file exists $spef]} {
            error "extraction of $def wrote no $spef (log $spef.log)"
        }
    } else {
        extract_parasitics
        write_spef $spef
    }
}

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5 in place of the platform's mean, which is
# close to three times its resistance.
proc top_wire_values {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
