Top clock trees, first runs
===========================

``core_clk`` enters at the southwest corner and reaches the top's 9,713
registers and the clock pins of the eight slices, an M6 pin at each slice's
centre. The slice's Liberty gives the insertion delay of its own tree (about
136 to 195 ps at the slow corner, by input slew), and the tree builder counts
it at each slice pin, so the top's registers hang later on the tree by that
depth. ``hclk`` has a tree of its own at the west end. The builder's skew is
bounded at 40 ps, and the trees use the SLVT buffers BUFx12f, BUFx16f and
BUFx24 with clock wires estimated on M5.

Tree built by the tool
----------------------

The table gives late arrivals at the slow corner with the 5% derate, read at
the slice pins and at the top's register clock pins of the final layout after
extraction.

=========================  ==================  ==================  ==================
Stage                      Top registers (ps)  Slice pins (ps)     Slice registers (ps)
=========================  ==================  ==================  ==================
final, extracted           416.2 to 434.7      237.3 to 271.0      396.2 to 457.6
=========================  ==================  ==================  ==================

After extraction the latest register of either level is 457.6 ps from the
corner pin, against the cap of 650 ps, and the registers of both levels
together spread over 61.4 ps, against 120 ps. Among the top's registers the
skew is 18.5 ps. ``hclk`` reaches its 775 registers in 124.0 ps with 8.3 ps
of skew. The clock report's own check of 120 ps fails on the raw pin arrivals,
since it counts the slice pins without their trees; that message is expected
here and the figures above are the ones that count.

Hand-built trunk and H-tree (trial)
-----------------------------------

The plan's tree was tried by hand on the placement of an earlier run (slice
outline 69.984 x 178.2 um), and set against the tool's tree on that
placement. It has a trunk of six BUFx24
along the south edge and up the centre, a three-level H-tree along a
row 16 um below the slices with a repeater on each 150 um branch, one leaf
buffer under each slice driving an M7 spur to its pin, and the top's
registers on one tap at the root, below which the tool built their tree.

========================  ==================  ===============  ============  ===========
Tree                      Slice pins (ps)     Top registers    Setup (ps)    Hold (ps)
========================  ==================  ===============  ============  ===========
tool                      383.4 to 401.6      549.8 to 566.3   +24.7         +10.1
hand-built (trial)        451.1 to 453.5      440.2 to 457.1   -115.5        -131.2
========================  ==================  ===============  ============  ===========

The hand-built tree gives every slice the same path, and its slice pins agree
within 2.4 ps. But its eleven stages of about 35 ps each bring the slice pins
to 452 ps, so the slices' registers would lie at about 625 ps, and the top's
registers, at the root tap, came 170 ps ahead of them (the slack columns are
before any repair). A shorter trunk could save about 60 ps, which would still
leave it later than the tool's tree. The tool's tree was kept.

Not checked
-----------

The fast corner's insertion and skew were not reported separately, and the
clock slew limit of the kit (60 ps at typical) was not measured.
