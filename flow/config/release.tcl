# ============================================================================
# release.tcl : outline settings of the 1.5 GHz release
# ============================================================================
# Read by the floorplan, grid and feed-point scripts of both levels. The
# outline figures are those of releases 1.0 to 1.2; the top's clock balance
# and hold margins are those of release 1.2.1.

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
# Width in 0.054 um sites: the 75 um slice pitch of the first floorplan
# less a 5 um channel, on the site grid.
set slice_sites      1296
# Central logic channel between the even and odd data macros, in um
set slice_channel    22.68
# Core rows rounded up to an even count
set slice_even_rows  1
# Centre of the first M5 strap (VSS) from the slice's west edge, in um: the
# straps, 1.35 um apart, keep
# at least 0.3 um from the macro pin edges at x = 16.72, 39.40 and 61.62
set slice_m5_offset  1.175
# Space added between the two banks beyond the 2.16 um grid step, in um
set slice_bank_gap   0.0
# Rows end this far from the macros' east and west edges, in um
set slice_macro_halo 1.08
# Share of the free height below the macros, where the read pipeline and
# the return port meet the south edge
set slice_south_share 0.6
# Nets between ports and their port buffers kept from repair (place.tcl)
set slice_keep_port_nets 0
# Half width of the soft blockage along the middle of the central channel
# and the global placement's target density, in the slice
set slice_corridor   4.0
set slice_density    0.60
# Centre of the top's first VDD M7 strap from the slice's west edge, in um,
# where the slice's sign-off feeds its M6 straps
set slice_m7_vdd     1.249

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# Channel between slices before the pitch snaps to 0.576 um, north strip and
# the first south region (widened to reach 2:1), in um
set top_channel      5.0
set top_north_strip  6.0
set top_south_region 68.0
# No region for the crossbar's sides
set top_xbar_band    {}
# Slice clock pins balanced between input and output hold by the leaf's
# master, as in the derivative: the tree builder left one slice 25 ps late
# (record of releases 1.2.1 to 3.1.1)
set top_slice_balance leaf
# Hold margin of the ECO stage, ps: all paths, and more at the slice boundary,
# where flat timing reads the slices' inputs worse than their views do
set top_hold_margins {4.0 12.0}
# The registers on the slices' clock branches close each top scan chain, as
# in the derivative. With chains by location alone the top of release 1.2.2
# missed sign-off hold at FF by 1.3 ps on four scan hops from slice 2's
# return registers, on a branch of eight buffers in series, to registers of
# the tree, which share little of that clock path (record of releases 1.2.2
# to 3.1.2)
set top_scan_branch_last 1
# The slices' scan inputs timed for hold in the ECO stage
set top_scan_in_hold 1
# Nets between ports and their port buffers kept from repair (place.tcl)
set top_keep_port_nets 0
# Setup margin of the ECO stage, ps. On the trials of release 1.1 flat
# timing read the same worst setup slack as this stage.
set top_eco_setup_margin 15.0
# No band along the die's edge closed to wires (route.tcl)
set top_edge_band  {0.0 {}}
# Extraction of the top's hold repair and final SPEF: the layout tool's own
set top_rcx 0
# West edge pins: first y and pitch of the test ports and of the register
# port, and the y of hclk, hresetn and core_rst_n, in um
set top_test_pins    {4.0 0.27}
set top_ahb_pins     {30.0 0.32}
set top_clock_pins   {62.0 63.0 64.0}
# Clock arrival at the slice's flops after its pin at SS, in ps: the mean of
# the slice view's minimum and maximum clock tree paths at the smallest
# slew, 135.1 and 169.2 ps
set top_slice_clock_ps 152.0
# Every slice pin keeps its leaf, which the balance above sizes
set top_branch_trim 0
