# ============================================================================
# spare.tcl : outline settings of the 1.7 GHz grade's base with spare cells
# (releases 3.1, 3.1.1, 3.1.2)
# ============================================================================
# The base keeps every setting of the grade (fast.tcl) and adds groups of
# spare cells at both levels after the first global placement
# (flow/common/spares.tcl), so that a later change of function can be made
# in metal only.
source [file join [file dirname [info script]] fast.tcl]

# The base's top repairs setup at strong effort in its ECO stage and keeps
# the grade's 5 ps hold margin at the slice boundary. Release 3.1.1's top
# took 10 ps: with the grade's settings its line outputs had missed flat
# setup by 6.9 ps (5 ps) or 2.6 ps (10 ps), and at strong effort with 10 ps
# flat setup read +7.6 ps. The top of release 3.1.2, one register port
# counter larger, missed flat setup by 0.9 ps at line_data[71] with 10 ps:
# the stage left that output at +16.6 ps and stopped on the price of area at
# +14.4 ps, keeping 250 hold buffers. With 5 ps it kept 141, and flat setup
# read +7.6 ps and FF hold +0.7 ps (record of releases 1.2.2 to 3.1.2).
set top_hold_margins {1.0 5.0}
set top_repair_effort {eco strong}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Each group: one tie-low cell whose net ties every spare input, two
# inverters, two buffers, two NAND2, two NOR2, an AND2, an OR2, an XOR2, an
# AOI22, an OAI22 and two scan flops: 16 cells. The gates take the regular
# Vt, the flavour of about three quarters of both levels' cells.
set spare_group_cells {
    tie   TIELOx1_ASAP7_75t_R
    inv0  INVx2_ASAP7_75t_R
    inv1  INVx2_ASAP7_75t_R
    buf0  BUFx2_ASAP7_75t_R
    buf1  BUFx2_ASAP7_75t_R
    nand0 NAND2x1_ASAP7_75t_R
    nand1 NAND2x1_ASAP7_75t_R
    nor0  NOR2x1_ASAP7_75t_R
    nor1  NOR2x1_ASAP7_75t_R
    and0  AND2x2_ASAP7_75t_R
    or0   OR2x2_ASAP7_75t_R
    xor0  XOR2x1_ASAP7_75t_R
    aoi0  AOI22x1_ASAP7_75t_R
    oai0  OAI22x1_ASAP7_75t_R
    ff0   SDFHx1_ASAP7_75t_R
    ff1   SDFHx1_ASAP7_75t_R
}

# Groups at each level, about 2% of its placed cells (plan, section 13.1):
# the top's over its south region, the slice's over its rows outside the
# macro halos
set spare_groups_top   40
set spare_groups_slice 8

