# ============================================================================
# pdn.tcl : slice power grid, M1 to M6
# ============================================================================
# Rails on M1 and M2, M5 straps over cells and macros (the macros' supply
# pins are M4 stripes), and M6 straps that are the slice's supply pins. The
# top level lands M7 straps on the M6 straps at most 20 um apart.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap pattern
# ----------------------------------------------------------------------------
# VDD and VSS straps alternate every 1.35 um on both layers. M5 is this
# dense because each strap meets the M2 rails through a stack of single-cut
# vias (V2, V3 and V4, 46 ohm together), which carry the cells' current. M6
# is, because the check macros lie between two VDD landings of the top's M7
# straps 15 um apart and draw their current along M6. With both at 5.4 um
# the drop reached 1.19% against the partition's 0.8%, and 0.89% with M5
# alone at 2.7 um. The M5 offset, a setting of the outline, keeps the
# straps at least 0.3 um from the macro pin edges.
set m5_pitch     2.7
set m5_width     0.12
set m5_offset    $slice_m5_offset
set m6_pitch     2.7
set m6_width     0.288
set m6_offset    0.675

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
    -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width $m5_width -pitch $m5_pitch \
    -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset $m5_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
