# ============================================================================
# kit_lefs.tcl : the kit's technology, cell and SRAM LEF views
# ============================================================================
# Sourced by the OpenROAD sessions that read a DEF (pictures, extraction);
# sets platform to the kit's folder.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
