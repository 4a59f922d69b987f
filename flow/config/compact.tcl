# ============================================================================
# compact.tcl : outline settings of the compact derivative (release 2.0 on)
# ============================================================================
# Read by the floorplan, grid and feed-point scripts of both levels, in
# place of release.tcl. The derivation of each figure is in the
# specification, section on the compact derivative's outline.

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------
# Width in 0.054 um sites: 61.02 um
set slice_sites      1130
# Central logic channel between the even and odd data macros, in um. The
# odd macro then ends 3.38 um short of the check macro, and every macro pin
# edge (x = 16.72, 32.56 and 52.66) lies 0.42 um from the nearest M5 strap
# centre at the offset below.
set slice_channel    15.84
# Core rows as the 62% utilization gives them, odd or even
set slice_even_rows  0
set slice_m5_offset  0.94
# Space added between the two banks beyond the 2.16 um grid step, in um
set slice_bank_gap   0.0
# Rows end this far from the macros' east and west edges, in um
set slice_macro_halo 1.08
# Share of the free height below the macros, where the read pipeline and
# the return port meet the south edge. At 0.3 bank 1's address and enable
# pins lie 8 to 13 um below the clock root at the slice's centre, and the
# first global route had 0, 1 and 1 overflowing edges over three placement
# draws, against 2, 297 and 3 at the release's 0.6 (release 2.0 record)
set slice_south_share 0.3
# Nets between ports and their port buffers kept from repair (place.tcl)
set slice_keep_port_nets 1
# Half width of the soft blockage along the middle of the central channel
# and the global placement's target density, in the slice
set slice_corridor   4.0
set slice_density    0.60
# Centre of the top's first VDD M7 strap from the slice's west edge, in um:
# w/2 - p/4 - 2p with the strap pitch p = 66.24 / 5 = 13.248 um
set slice_m7_vdd     0.702

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------
# The channel gives a slice pitch of 66.24 um (115 x 0.576 um)
set top_channel      5.22
set top_north_strip  5.7
set top_south_region 48.0
# No region for the crossbar's sides. Regions of its first stage on either
# side of the centre line (17.0 to 37.0 um at a density of 0.6, the best of
# the bands tried) halved the first global route's overflow, but the tree
# builder then spread the top's flops over 25 to 55 ps in place of 14 ps
# (release 2.1 record)
set top_xbar_band    {}
# Each slice's clock pin is balanced in the ECO stage between the hold of
# its inputs and of its outputs, by the master of its leaf or no leaf
# (slice_balance.tcl). Six slices lose their leaf.
set top_slice_balance leaf
# Hold margin of the ECO stage, ps: 1.0 on the top's own paths, which the
# stage reads with the sign-off's extraction, and 10.0 more on the paths
# through the slices' views and from the scan inputs. The views read hold up
# to 3.2 ps optimistic, and the stage counts port budgets from the top's
# registers, while flat timing counts them from every register, the
# slices' among them, which the balance moves earlier. With 5.0, flat hold
# missed by 2.2 ps at slice 5's tributary inputs (record of releases 1.2.1
# to 3.1.1)
set top_hold_margins {1.0 10.0}
# The registers on the slices' clock branches close each top scan chain, so
# that no scan hop runs from a branch to the register tree (release 2.1
# record)
set top_scan_branch_last 1
# The ECO stage times the hold of the slices' scan inputs, which the flow's
# constraints leave out; flat timing in shift mode missed it by 6.4 ps on a
# trial placement (release 2.1 record)
set top_scan_in_hold 1
# Nets between ports and their port buffers kept from repair (place.tcl)
set top_keep_port_nets 1
# Setup margin of the ECO stage, ps. On the trials of release 1.1 flat
# timing read the same worst setup slack as this stage.
set top_eco_setup_margin 15.0
# No band along the die's edge closed to wires (route.tcl)
set top_edge_band  {0.0 {}}
# Extraction of the top's hold repair and final SPEF: OpenROAD's RCX with
# the kit's via resistances, as sign-off extracts (rcx_extract.tcl); the
# layout tool's own read hold on the repeater hops up to 8 ps better than
# sign-off (release 2.0 record)
set top_rcx 1
# West edge pins, all below the slice row
set top_test_pins    {2.0 0.216}
set top_ahb_pins     {21.6 0.24}
set top_clock_pins   {45.0 45.96 46.92}
# Clock arrival at the slice's flops after its pin at SS, in ps, for the
# branch trim: the mean of the slice view's minimum and maximum clock tree
# paths at the smallest slew, read from the slice's SS view when the tree
# is built (the trim is off below; the trials turn it on)
set top_slice_clock_ps view
# No leaf is taken out in front of a slice pin. On the derivative's trials
# (release 2.0 record, section 4) the trim of release 1.2 failed flat hold
# at FF by 2.7 ps at the tributary inputs of a slice that it kept, and the
# tree builder's own tree by 7.0 ps; the branches without trim passed.
set top_branch_trim 0
