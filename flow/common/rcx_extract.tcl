# ============================================================================
# rcx_extract.tcl : OpenROAD's RCX extraction of a routed DEF
# ============================================================================
# openroad -exit rcx_extract.tcl, with RCX_DEF (the routed DEF), RCX_LEFS
# (LEF views beyond the kit's technology and cells, such as the slice's) and
# RCX_SPEF (the file to write) in the environment.
#
# The cut layers take the kit's via resistances in ohms (V1 to V8 those of
# the platform's setRC.tcl, V9 as V8), and the kit's one set of rules serves
# every corner: the extraction that the sign-off command makes of the same
# layout. The
# layout tool's own extraction read the derivative top's clock branches up
# to 10 ps faster, and hold on the repeater hops up to 8 ps better, than
# this one (release 2.0 record).

source flow/common/kit_lefs.tcl
foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
        error "rcx_extract: no cut layer $layer"
    }
    $cut setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
puts "rcx_extract: wrote $::env(RCX_SPEF)"
