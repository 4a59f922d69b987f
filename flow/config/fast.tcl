# ============================================================================
# fast.tcl : outline settings of the 1.7 GHz grade (releases 3.0 to 3.0.2)
# ============================================================================
# The grade keeps the compact derivative's outline and layout settings
# (compact.tcl). Settings that the grade changes follow it, each with its
# reason.
source [file join [file dirname [info script]] compact.tcl]

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
# The last setup misses are repaired in the ECO stage on the extracted
# layout, to this margin in ps. With the derivative's settings alone the
# slice ended 21.7 ps short there, in the syndrome and correction stages.
# A stronger repair in the earlier stages met the period too, but took 15
# to 21 ps from the tributary inputs inside the slice, which the top's
# boundary needs (release 3.0 record).
set slice_routed_setup_margin 5.0

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The crossbar's first-stage registers and the select logic in front of them
# are padded by 6 sites on each side, so that they spread east and west over
# the south region, whose east third stood empty. The first global route's
# overflow fell from 4,058 to 2,155 edges with route timing no worse; the
# crossing of the centre stayed at 1,468 nets. Padding the second return
# repeater too broke the return hops, and 10 sites broke the crossbar's own
# paths (release 3.0 record).
set top_spread_padding {first 6 select 6}

# The boundary's hold margin is 13.0 ps. Release 3.0's 5.0 ps gave 145 hold
# buffers in release 3.0.1, where the derivative's 10.0 ps had given 434
# and a line output 0.9 ps short of flat setup (record of releases 1.2.1 to
# 3.1.1). The top of release 3.0.2, one register port counter larger, read
# flat FF hold -3.9 ps with 5.0 ps at slice 0's tributary inputs, whose
# clock pin came 11 ps later than its neighbours'. The stage padded none of
# them: it counts the port budgets from the top's own registers, flat timing
# from every register. On the same routed layout flat hold read -2.7 ps
# with 8.0 ps, -0.5 ps with 10.0 ps and +1.1 ps with 13.0 ps, which kept
# 848 hold buffers (record of releases 1.2.2 to 3.1.2).
set top_hold_margins {1.0 13.0}

# A band of 0.3 um along the die's edge is closed on M2, M3, M6 and M7, the
# layers that hold no pin but the clock's, which keeps a window. The grade's
# router ran a net 0.08 um from the south edge on M6 and M7, which the
# hand-off abstract does not allow (record of releases 1.2.1 to 3.1.1).
set top_edge_band {0.3 {M2 M3 M6 M7}}

# The ECO stage sizes setup to 25 ps. It times the port budgets from the
# mean clock arrival at the top's own registers, and flat timing from that
# of every register, the slices' among them, which comes 17 ps earlier at
# SS. A line output that the stage left at +16.2 ps read -0.9 ps flat
# (record of releases 1.2.1 to 3.1.1).
set top_eco_setup_margin 25.0
