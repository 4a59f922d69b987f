.. ============================================================================
.. floorplan.rst : Kakamega-OFB floorplan as built
.. ============================================================================

==========================
Kakamega-OFB floorplan
==========================

1 Design
========

``ofb_top`` holds eight instances of the hardened partition ``ofb_slice`` in
one row across its north side, with the sequencer, the return pipeline, the
crossbar and the line output in the south region below them. Tributaries
enter at the north edge above their slices, the line bus leaves at the middle
of the south edge, and the register port, resets, test pins and clocks enter
at the west edge. This note describes the layouts as built and gives the
figures measured on them.

Every figure below was measured by ``make floorplan-figures`` on the layouts
of release 1.2, in the clone of its clean sign-off run (built from a fresh
checkout of commit ``8568e1d`` by ``make signoff``; the figures target ran
there at commit ``e937e79``, whose flow and figure scripts are the same;
release 1.2 run record, section 6). The slices' layouts are those of release
1.0, the top's placement that of release 1.0, its clock tree, routing and
hold repair those of release 1.1, and its reload request gains two gates by
the release 1.2 ECO. Against the same target on release 1.1 (commit
``dca4563``) two figures moved, each by 0.1 ps. That target writes
``build/figures/*.txt``, and
``make floorplan-doc`` writes the tables between the ``figures begin`` and
``figures end`` comments of this note from them, so that the tables can be
refreshed on a new layout. Timing figures come from a flat session of each
mode and corner, in which the routed top and all eight slice instances are
linked from their final netlists with the extracted parasitics of both levels
and the top's constraints (specification, section 11, and the flat timing run
record). The sentences that read the tables refer to these layouts and must
be checked again when the tables are refreshed on another.

2 Die and slice row
===================

The die of the top is 600 um x 300 um, and its rows start 0.54 um above the
south edge. The slices are placed as listed below, all in orientation N, at a
pitch of 74.88 um, which is the slice width of 69.984 um and a channel.
Placement blockages cover the channels and both end gaps of the row, and the
last column counts the top's cells whose origin lies in each channel.

.. figures begin floorplan_slices

=====  =======  ==================  ===========  ========================  ===========
Slice  x (um)   y (um)              Orientation  Channel to the east (um)  Cells in it
=====  =======  ==================  ===========  ========================  ===========
0      2.880    111.744 to 294.264  N            4.896                     0
1      77.760   111.744 to 294.264  N            4.896                     0
2      152.640  111.744 to 294.264  N            4.896                     0
3      227.520  111.744 to 294.264  N            4.896                     0
4      302.400  111.744 to 294.264  N            4.896                     0
5      377.280  111.744 to 294.264  N            4.896                     0
6      452.160  111.744 to 294.264  N            4.896                     0
7      527.040  111.744 to 294.264  N            -                         -
=====  =======  ==================  ===========  ========================  ===========

.. figures end floorplan_slices

The slices are 182.52 um tall against the 226 um of the plan (specification,
section 10.1), so the south region below the row is about 111.7 um tall rather
than 68 um, and a strip of about 5.7 um remains above the row for the
tributary port buffers.

3 Pins
======

Each interface lies on one edge of its level. The pins of the top are listed
below by edge, as found in its final DEF.

.. figures begin floorplan_top_pins

=====  ==========  =====  =====  ==================
Edge   Pins        Count  Layer  Extent (um)
=====  ==========  =====  =====  ==================
north  trib_*      1056   M5     x = 4.4 to 595.5
south  line_*      646    M5     x = 200.2 to 399.9
west   AHB-Lite    93     M4     y = 30.0 to 59.4
west   core_clk    1      M6     y = 1.5 to 1.5
west   core_rst_n  1      M4     y = 64.0 to 64.0
west   hclk        1      M4     y = 62.0 to 62.0
west   hresetn     1      M4     y = 63.0 to 63.0
west   scan_*      81     M4     y = 4.0 to 25.9
west   test_mode   1      M4     y = 4.3 to 4.3
=====  ==========  =====  =====  ==================

.. figures end floorplan_top_pins

The pins of the slice are listed in the same way. Its clock pin is an M6 pin
at the centre of the slice, which the top's clock tree reaches from above.
The supply pins are the slice's M6 straps and are described in section 6.

.. figures begin floorplan_slice_pins

======  =========  =====  =====  ================
Edge    Pins       Count  Layer  Extent (um)
======  =========  =====  =====  ================
inside  core_clk   1      M6     (35.0, 91.0)
north   trib_*     132    M5     x = 1.5 to 68.5
south   cfg_*      47     M5     x = 26.5 to 34.7
south   rd_*       259    M5     x = 3.0 to 68.9
south   rst_n      1      M5     x = 25.9 to 25.9
south   scan_*     9      M5     x = 1.4 to 2.8
south   st_*       26     M5     x = 35.1 to 39.5
south   test_mode  1      M5     x = 2.9 to 2.9
======  =========  =====  =====  ================

.. figures end floorplan_slice_pins

4 Slice interior
================

Each slice contains two banks of three SRAM macros, bank 0 to the north. The
macros are placed as listed below, in slice coordinates from its southwest
corner. Orientation FN is the mirror about the vertical axis (MY), which turns
the pins of the even macros towards the central logic channel between them and
the odd macros. The check macros stand at the east edge.

.. figures begin floorplan_macros

=====================  ===============  ================  ==================  ===========
Macro                  Master           x (um)            y (um)              Orientation
=====================  ===============  ================  ==================  ===========
``g_bank[0].u_check``  fakeram7_256x32  61.624 to 69.984  114.480 to 156.480  N
``g_bank[0].u_even``   fakeram_256x128  0.000 to 16.720   92.880 to 176.880   FN
``g_bank[0].u_odd``    fakeram_256x128  39.400 to 56.120  92.880 to 176.880   N
``g_bank[1].u_check``  fakeram7_256x32  61.624 to 69.984  30.240 to 72.240    N
``g_bank[1].u_even``   fakeram_256x128  0.000 to 16.720   8.640 to 92.640     FN
``g_bank[1].u_odd``    fakeram_256x128  39.400 to 56.120  8.640 to 92.640     N
=====================  ===============  ================  ==================  ===========

.. figures end floorplan_macros

The read pipeline and the return port lie in the rows below the macros, next
to the south pins, and the ingress and overhead logic in the rows above them,
next to the tributary pins. The routed slice is shown in figure 1.

.. figure:: images/ofb_slice_routed.png
   :width: 30%

   Figure 1. Routed slice, with cells, macros and signal wires, drawn from its
   final DEF by ``make floorplan-pictures``.

5 South region
==============

The south region holds the top's own logic. The cells of each function are
listed below with the extent of their origins and their median place, in top
coordinates.

.. figures begin floorplan_south

============================  =====  ==============  =============  =================
Cells                         Count  x (um)          y (um)         Median place (um)
============================  =====  ==============  =============  =================
hold buffers                  171    122.3 to 593.1  64.3 to 295.9  (323.1, 97.7)
clock buffers                 402    0.6 to 563.9    1.4 to 110.2   (278.3, 95.0)
return repeater 1             2,048  26.5 to 548.0   98.8 to 110.2  (299.3, 102.6)
return repeater 2             2,048  76.5 to 525.6   36.5 to 107.2  (297.4, 93.2)
request and status repeaters  232    53.9 to 530.1   98.8 to 109.3  (296.8, 99.6)
sequencer                     723    140.6 to 397.8  52.9 to 97.5   (206.0, 81.5)
crossbar                      3,494  214.1 to 352.7  25.6 to 95.6   (292.8, 64.8)
line output registers         646    207.8 to 355.7  24.3 to 54.0   (302.0, 36.5)
register crossing, core side  547    85.5 to 312.8   51.8 to 98.0   (146.2, 77.2)
AHB register file             774    77.7 to 139.8   61.6 to 96.9   (101.1, 77.2)
reset synchronizers           8      77.4 to 150.6   64.5 to 69.4   (106.7, 67.9)
============================  =====  ==============  =============  =================

.. figures end floorplan_south

The request, status and first return repeaters of each slice are held in a
12 um band right under it by a placement region, so that the return leaves
the slice edge at once. The rest of the top's logic has no region, and its
places below are the placer's choices. Return repeater 2 lies between the
band and the crossbar, which occupies the centre of the region. The line
output registers lie below the crossbar, above the line pins in the middle
third of the south edge. The sequencer, the AHB register file and the core
side of the register crossing were placed west of the centre, towards the
register port. The top is shown placed in
figure 2 and routed in figure 3.

.. figure:: images/ofb_top_placed.png
   :width: 100%

   Figure 2. Placed top, cells and macros only, drawn by the top's placement
   make rule.

.. figure:: images/ofb_top_routed.png
   :width: 100%

   Figure 3. Routed top, with the slices as their abstract views, drawn from
   its final DEF by ``make floorplan-pictures``.

6 Power grid and feed points
============================

The top's grid has M1 and M2 rails, M5 and M6 straps, M7 straps at one fifth
of the slice pitch (14.976 um) that land on the slices' M6 straps, and an M8
and M9 mesh at a 12.5 um pitch over the whole die. The slice's grid has M1 and
M2 rails and M5 and M6 straps at a 2.7 um pitch. Its M5 straps also cross the
macros, whose supply pins are M4 stripes, and its M6 straps form its supply
pins. The top's grid is fed at the bump sites given to the sign-off as
sources, listed below.

.. figures begin floorplan_feeds

===  ===========  =====  =================================  ==============================
Net  Feed points  Layer  Columns                            Rows
===  ===========  =====  =================================  ==============================
VDD  381          M9     23 columns, x = 27.125 to 577.125  33 rows, y = 19.000 to 281.000
VSS  378          M9     23 columns, x = 20.875 to 570.875  33 rows, y = 19.000 to 281.000
===  ===========  =====  =================================  ==============================

.. figures end floorplan_feeds

The slice's own sign-off feeds its grid at the points where the top's M7
straps land on its M6 straps (specification, section 12).

7 Return latency
================

The bench's workload run (``+test=workload``) measures each slice in turn. It
holds the slice's tributary until the line waits for it, releases one block,
and counts the cycles from the block's acceptance to the line bus, less the
write stages. It prints the figure of each slice as ``LATENCY slice s``, then
the largest as ``return_latency_cycles``, and fails the run if any two slices
differ. The values below come from the clean sign-off run, at RTL and on the
routed top netlist with every register starting at one and at three random
start states.

.. figures begin return_latency

=====  ===  ====================  =====================  =====================  =====================
Slice  RTL  routed netlist, ones  routed netlist, seed1  routed netlist, seed2  routed netlist, seed3
=====  ===  ====================  =====================  =====================  =====================
0      11   11                    11                     11                     11
1      11   11                    11                     11                     11
2      11   11                    11                     11                     11
3      11   11                    11                     11                     11
4      11   11                    11                     11                     11
5      11   11                    11                     11                     11
6      11   11                    11                     11                     11
7      11   11                    11                     11                     11
=====  ===  ====================  =====================  =====================  =====================

.. figures end return_latency

The latency counts clock cycles, so the layout changes it only through the
netlist, which the routed-netlist runs simulate without delays.

8 Return path timing
====================

The return path of each slice runs from its output register through
``rd_data`` into return repeater 1, then to return repeater 2 and into
crossbar stage 1. The worst flat setup slack of each hop is listed below, in
ps, in mode ``func`` at the slow corner.

.. figures begin return_setup

=====  ===================  ===============  ======================  ======
Slice  Slice to repeater 1  Repeater 1 to 2  Repeater 2 to crossbar  Worst
=====  ===================  ===============  ======================  ======
0      +351.8               +130.2           +105.2                  +105.2
1      +315.0               +102.4           +94.9                   +94.9
2      +334.4               +341.3           +116.0                  +116.0
3      +376.3               +336.2           +239.5                  +239.5
4      +366.0               +335.7           +213.1                  +213.1
5      +359.5               +273.9           +112.2                  +112.2
6      +304.3               +192.6           +98.3                   +98.3
7      +345.8               +112.8           +106.5                  +106.5
=====  ===================  ===============  ======================  ======

.. figures end return_setup

The least slack lies on the hops into the crossbar at the centre, and every
hop keeps more than 70 ps, so the floorplan needs neither spare cycle of the
return latency (specification, section 7.2).

9 Clock insertion and skew
==========================

``core_clk`` enters at the southwest corner pin. The late arrival of its
rising edge at every flop and SRAM clock pin, with the SDC's derates, was read
in mode ``func`` at both corners, by the project's clock tree check run into
``build/figures``. The figures below are in ps from the corner pin. Skew is the
spread of the late arrivals within the partition, and over the design in the
last row.

.. figures begin clock_insertion

=========  =====  ======  ======  ======  ======  =======  =======
Partition  Sinks  SS min  SS max  FF min  FF max  Skew SS  Skew FF
=========  =====  ======  ======  ======  ======  =======  =======
top        flops  439.8   456.9   304.6   319.1   17.1     14.5
slice 0    flops  420.3   448.2   291.8   314.9   27.9     23.1
           SRAMs  422.2   430.3   304.4   310.3
slice 1    flops  420.3   448.1   291.8   314.9   27.8     23.1
           SRAMs  422.2   430.3   304.3   310.3
slice 2    flops  442.5   470.4   304.0   327.1   27.9     23.1
           SRAMs  444.4   452.5   316.6   322.5
slice 3    flops  430.6   458.5   292.8   315.9   27.9     23.1
           SRAMs  432.5   440.6   305.4   311.3
slice 4    flops  443.7   471.6   305.2   328.3   27.9     23.1
           SRAMs  445.6   453.8   317.8   323.7
slice 5    flops  426.9   454.7   297.8   320.9   27.8     23.1
           SRAMs  428.8   436.9   310.4   316.3
slice 6    flops  431.6   459.4   302.4   325.6   27.8     23.2
           SRAMs  433.4   441.6   315.0   320.9
slice 7    flops  437.8   465.7   308.4   331.5   27.9     23.1
           SRAMs  439.7   447.8   321.0   326.9
design     all    420.3   471.6   291.8   331.5   51.3     39.7
=========  =====  ======  ======  ======  ======  =======  =======

.. figures end clock_insertion

The limits are 650 ps of insertion, 60 ps of skew within a partition and
120 ps over the design (specification, section 11). Slices 0 and 1 are
reached earliest and slices 2 and 4 latest: each slice is clocked from its
own branch (section 10.1), and the branches of slices 0, 1, 5, 6 and 7 drive
the slice pin without a leaf buffer. The same run measured ``hclk`` at its
776 registers from 111.2 to 119.1 ps at the slow corner, with 7.9 ps of
skew.

10 Clock structure and hold buffers
===================================

10.1 A branch at each slice's clock pin
---------------------------------------

Each slice's output registers launch ``rd_data`` into return repeater 1 and
``st_*`` into the status repeater, one short hop at the slice's south edge.
The top's clock tree script gives every slice one branch buffer,
``slice_clk_branch_<n>``, placed at the middle of the slice's south edge
before the tree is built. It drives the slice's clock pin and the clock pins
of every register that the slice's ``rd_data`` and ``st_*`` outputs reach,
282 per slice, which the script finds by a fanout walk from the slice's
pins. The tree builder balances each branch as a gate, so the slice's own
tree and the repeaters below the branch share the clock path down to it.

The builder hangs the slice pin behind a leaf buffer of the branch, and it
balanced five of the eight slices 13 to 24 ps late against their repeaters,
by the slice view's insertion of 152 ps at SS. For these the script takes the
leaf out and hangs the pin on the branch net itself. The registers of the
tributary inputs lie inside the slices, behind the same pins; their launch
is an input port, which has no clock path to share.

The table below gives, for the worst hold path of each interface at the
slice boundary in mode ``func``, the share of the capture clock path that the
launch clock path shares (the reconvergence credit over the capture's late
less early arrival, since the derates act alike on every stage), the derated
gap (late capture less early launch arrival), that gap less the credit, and
the hold slack, in ps. The hop from return repeater 1 to repeater 2 is
listed too, since repeater 2 stays on the register tree.

.. figures begin clock_share

=======================================================  =========  ==============  ============  =======  =========  ==============  ============  =======  ============
Interface                                                Shared FF  Derated gap FF  Less CRPR FF  Hold FF  Shared SS  Derated gap SS  Less CRPR SS  Hold SS  Hold buffers
=======================================================  =========  ==============  ============  =======  =========  ==============  ============  =======  ============
tributary inputs into the slice (launch at the port)     0%         46.3            46.3          +9.8     0%         55.6            55.6          +57.1    11
read return, slice output register to return repeater 1  57%        47.4            26.1          +17.2    54%        69.7            39.6          +67.3    0
status, slice output register to the status repeater     54%        38.5            18.8          +37.9    52%        68.9            40.3          +81.8    0
return repeater 1 to return repeater 2                   29%        40.2            28.9          +4.5     28%        62.5            46.4          +35.5    10
=======================================================  =========  ==============  ============  =======  =========  ==============  ============  =======  ============

.. figures end clock_share

On the release 1.0 layout, whose repeaters hung on the register tree, the
same measure gave 32% (FF) and 30% (SS) shared on the read return, 46% and
45% on the status outputs, and 52% and 51% on the repeater hop (release 1.1
run record). The branches raise the read return's share to 57% and give its
worst bit 17.2 ps of hold slack at FF with no hold buffer, where release 1.0's
worst bit kept 2.8 ps once its chain of buffers was taken out. The hop from
repeater 1 to repeater 2 now crosses from a branch to the register tree, and
its share falls to 29%; the scan hops between the two repeaters carry most of
the top's remaining hold buffers.

10.2 Hold repair
----------------

Hold is repaired where the clock wires are known. The clock tree stage
repairs none. After global routing only ends below -45 ps are repaired, to
-45 ps: global-route parasitics read hold from 18.6 ps worse to 23.6 ps
better than extraction on this layout, and up to 40.7 ps better on a trial
with the tree builder's own tree, so a smaller miss there is no sign of a
miss after routing. The tool's setup repair at the clock tree and
global-route stages mends the hold that its own moves break, which put 33
buffers in at those stages.

The ECO stage (``flow/top/eco.tcl``) then works on the routed database with
parasitics extracted at both corners. Each round repairs hold to a margin of
4 ps, which covers the 3.2 ps by which the slice's Liberty view read hold
optimistic at its inputs (release 1.0.1 views check record), and setup to
15 ps where extraction leaves less; it routes the touched nets again and
extracts anew. Last, each hold buffer whose worst path keeps the 4 ps margin
without it is taken out, one at a time, most spare first, and the nets are
routed and extracted again.

10.3 Hold buffers
-----------------

Hold repair names its buffers ``hold<n>``. Each buffer of the routed top was
filed under the interface of the worst hold path through its input, at the
fast corner in mode ``func``.

.. figures begin hold_summary

The routed top holds 171 hold buffers: 0 on ``rd_data`` between the slices and return repeater 1, in 0 chains that start at a slice pin, 11 on the tributary inputs and 160 on the other interfaces. 116 of them are needed: without them their path would miss hold at FF or SS. 37 would pass without them by up to 2 ps, and 18 by more.

.. figures end hold_summary

The table below gives the count by interface and, as medians over each
interface's buffers, the clock arrivals that explain them, in ps. Gap is the
capture register's clock arrival less the launch register's, each taken as the
mean of its early and late arrival (the data arrival for an input port).
Derated gap is the late capture arrival less the early launch arrival, before
the reconvergence credit. Chain is the delay of the hold buffers on the path,
and the last but one column the worst slack less that delay, an estimate of
the slack without the buffers.

.. figures begin hold_interfaces

==========================================================  =======  ======  ==============  ========  ========  ===================  ======
Interface                                                   Buffers  Gap FF  Derated gap FF  Chain FF  Slack FF  Slack less chain FF  Gap SS
==========================================================  =======  ======  ==============  ========  ========  ===================  ======
tributary (``trib_*`` into the slices, ``trib_ready`` out)  11       24.8    45.6            11.9      +18.2     +6.0                 23.9
return repeaters and crossbar                               10       2.7     41.2            12.8      +13.8     +1.1                 8.1
scan (scan inputs of flops, scan ports)                     150      1.6     39.3            16.4      +8.9      -21.9                1.0
all                                                         171
==========================================================  =======  ======  ==============  ========  ========  ===================  ======

.. figures end hold_interfaces

For every buffer, the table below takes its own delay out of the worst hold
path through it, at FF and at SS, and counts the buffers without which that
path would miss hold (needed), and those without which it would still pass,
by up to 2 ps and by more. Each buffer is judged alone, with the others in
place and the wires left as they are. ``build/figures/hold_needed.txt`` lists
every buffer.

.. figures begin hold_needed

==========================================================  =======  ======  ===========================  ==========================
Interface                                                   Buffers  Needed  Pass without, by up to 2 ps  Pass without, by over 2 ps
==========================================================  =======  ======  ===========================  ==========================
tributary (``trib_*`` into the slices, ``trib_ready`` out)  11       0       0                            11
return repeaters and crossbar                               10       0       5                            5
scan (scan inputs of flops, scan ports)                     150      116     32                           2
all                                                         171      116     37                           18
==========================================================  =======  ======  ===========================  ==========================

.. figures end hold_needed

The scan buffers sit on the shift hops between registers on a branch and
registers on the register tree. The buffers that would pass without them by
more than 2 ps are of two kinds: on the tributary inputs, the slice's Liberty
view, by which the ECO stage times them, reads their hold 6 to 9 ps below
flat timing, so the stage keeps them; the others leave 2 to 4 ps, under the
ECO stage's margin, so it keeps them too.

10.4 Read return
----------------

The table below lists the read return's hold buffers by slice, with the
clock arrival at the slice pin and, over the buffered bits, the arrivals at
the slice's output registers and at return repeater 1, in ps at the fast
corner, and the distance from the slice pin to the repeater's clock at both
corners. Since release 1.1 no bit carries a buffer, so only the slice pins'
arrivals are given.

.. figures begin hold_read_return

=====  =======  ======  ============  =========  =============  ======  =======================  ==========
Slice  Buffers  Chains  Slice pin FF  Launch FF  Repeater 1 FF  Gap FF  Repeater 1 after pin FF  Same at SS
=====  =======  ======  ============  =========  =============  ======  =======================  ==========
0      0        0       179.4         -          -              -       -                        -
1      0        0       179.1         -          -              -       -                        -
2      0        0       190.9         -          -              -       -                        -
3      0        0       180.7         -          -              -       -                        -
4      0        0       192.1         -          -              -       -                        -
5      0        0       184.8         -          -              -       -                        -
6      0        0       189.1         -          -              -       -                        -
7      0        0       194.7         -          -              -       -                        -
=====  =======  ======  ============  =========  =============  ======  =======================  ==========

.. figures end hold_read_return

The worst read return hold paths are broken down below, in ps, one through
hold buffers where there are any and one over every bit, from the same flat
sessions.

.. figures begin hold_read_return_ends

No hold buffer lies on the read return, so the buffered columns are empty. At FF the worst path over every bit runs from ``g_slice[1].u_slice/u_frame_buffer.rd_data[151]$_DFF_P_`` to ``g_slice[1].u_return_pipe.return_first[151]$_DFF_P_``.

.. figures end hold_read_return_ends

.. figures begin hold_read_return_path

=========================================  ===========  ==========  ===========  ==========
Item                                       Buffered FF  Any bit FF  Buffered SS  Any bit SS
=========================================  ===========  ==========  ===========  ==========
launch clock at the slice register, early  -            263.0       -            376.1
clock stages to it                         -            12          -            12
clock-to-output and slice output logic     -            58.1        -            120.7
hold buffers of the top                    -            0.0         -            0.0
data arrival                               -            321.1       -            496.8
capture clock at return repeater 1, late   -            310.4       -            445.8
clock stages to it                         -            18          -            18
clock stages shared by both                -            7           -            7
hold uncertainty                           -            +8.0        -            +8.0
common path pessimism given back           -            -21.3       -            -30.1
library hold time                          -            +6.8        -            +5.8
data required                              -            303.9       -            429.5
slack                                      -            +17.2       -            +67.3
slack without the hold buffers             -            +17.2       -            +67.3
=========================================  ===========  ==========  ===========  ==========

.. figures end hold_read_return_path

11 Not measured
===============

Setup at the fast corner, the typical corner, crosstalk and clock slew were
not reported here. The SRAMs have typical views only, derated by 10%, so
the SRAM clock arrivals and paths through them are estimates. The return
latency was taken from the sign-off run's simulation logs and was not run
again on these layouts. The placement figures give the extent of cell origins
and do not account for cell widths.

12 Compact derivative
=====================

This section describes the compact derivative as released in release 2.1
(specification, section 17), built by ``make CONFIG=compact`` in
``build/compact``. Its tables are written by ``make CONFIG=compact
floorplan-figures floorplan-doc`` from the layouts of the derivative's clean
sign-off run (release 2.1 run record, section 6), with the same scripts as
the tables above; those of
releases 1.0 to 1.2 are left as they are. The derivative keeps the data flow
of the sections above, in a 530 um x 265 um die.

12.1 Die and slice row
----------------------

Each slice is 61.02 um x 209.25 um, at a pitch of 66.24 um from x = 2.88 um,
on the 0.576 um grid of the tracks (design review, finding D2).

.. figures begin compact_floorplan_slices

=====  =======  =================  ===========  ========================  ===========
Slice  x (um)   y (um)             Orientation  Channel to the east (um)  Cells in it
=====  =======  =================  ===========  ========================  ===========
0      2.880    50.112 to 259.362  N            5.220                     0
1      69.120   50.112 to 259.362  N            5.220                     0
2      135.360  50.112 to 259.362  N            5.220                     0
3      201.600  50.112 to 259.362  N            5.220                     0
4      267.840  50.112 to 259.362  N            5.220                     0
5      334.080  50.112 to 259.362  N            5.220                     0
6      400.320  50.112 to 259.362  N            5.220                     0
7      466.560  50.112 to 259.362  N            -                         -
=====  =======  =================  ===========  ========================  ===========

.. figures end compact_floorplan_slices

12.2 Pins
---------

The west edge pins all lie below the slice row, which starts at
y = 50.112 um.

.. figures begin compact_floorplan_top_pins

=====  ==========  =====  =====  ==================
Edge   Pins        Count  Layer  Extent (um)
=====  ==========  =====  =====  ==================
north  trib_*      1056   M5     x = 4.1 to 526.4
south  line_*      646    M5     x = 176.8 to 353.2
west   AHB-Lite    93     M4     y = 21.6 to 43.7
west   core_clk    1      M6     y = 1.5 to 1.5
west   core_rst_n  1      M4     y = 46.9 to 46.9
west   hclk        1      M4     y = 45.0 to 45.0
west   hresetn     1      M4     y = 45.9 to 45.9
west   scan_*      81     M4     y = 2.0 to 19.5
west   test_mode   1      M4     y = 2.2 to 2.2
=====  ==========  =====  =====  ==================

.. figures end compact_floorplan_top_pins

.. figures begin compact_floorplan_slice_pins

======  =========  =====  =====  ================
Edge    Pins       Count  Layer  Extent (um)
======  =========  =====  =====  ================
inside  core_clk   1      M6     (30.5, 104.5)
north   trib_*     132    M5     x = 1.3 to 59.9
south   cfg_*      47     M5     x = 24.4 to 32.2
south   rd_*       259    M5     x = 2.7 to 60.0
south   rst_n      1      M5     x = 23.7 to 23.7
south   scan_*     9      M5     x = 1.2 to 2.5
south   st_*       26     M5     x = 32.3 to 36.9
south   test_mode  1      M5     x = 2.6 to 2.6
======  =========  =====  =====  ================

.. figures end compact_floorplan_slice_pins

12.3 Slice interior
-------------------

The banks stand at three tenths of the free height from the south edge
(specification, section 17.2), with the central channel 15.84 um wide.

.. figures begin compact_floorplan_macros

=====================  ===============  ================  ==================  ===========
Macro                  Master           x (um)            y (um)              Orientation
=====================  ===============  ================  ==================  ===========
``g_bank[0].u_check``  fakeram7_256x32  52.660 to 61.020  118.800 to 160.800  N
``g_bank[0].u_even``   fakeram_256x128  0.000 to 16.720   97.200 to 181.200   FN
``g_bank[0].u_odd``    fakeram_256x128  32.560 to 49.280  97.200 to 181.200   N
``g_bank[1].u_check``  fakeram7_256x32  52.660 to 61.020  34.560 to 76.560    N
``g_bank[1].u_even``   fakeram_256x128  0.000 to 16.720   12.960 to 96.960    FN
``g_bank[1].u_odd``    fakeram_256x128  32.560 to 49.280  12.960 to 96.960    N
=====================  ===============  ================  ==================  ===========

.. figures end compact_floorplan_macros

.. figure:: images/ofb_slice_compact_routed.png
   :width: 30%

   The routed slice of the derivative (``make CONFIG=compact
   floorplan-pictures``).

12.4 South region
-----------------

.. figures begin compact_floorplan_south

============================  =====  ==============  ============  =================
Cells                         Count  x (um)          y (um)        Median place (um)
============================  =====  ==============  ============  =================
hold buffers                  317    2.6 to 400.4    4.0 to 260.8  (56.7, 260.6)
clock buffers                 371    0.6 to 500.1    1.4 to 48.6   (247.8, 36.5)
return repeater 1             2,048  24.0 to 484.9   37.3 to 48.6  (270.6, 42.7)
return repeater 2             2,048  41.8 to 479.6   7.3 to 48.6   (281.5, 33.5)
request and status repeaters  232    48.1 to 474.7   37.3 to 48.6  (264.6, 39.1)
sequencer                     723    65.1 to 381.9   0.8 to 37.3   (169.3, 24.0)
crossbar                      2,209  190.5 to 347.5  0.5 to 36.5   (278.8, 13.0)
line output registers         646    189.6 to 349.1  1.1 to 12.4   (276.7, 3.8)
register crossing, core side  547    31.1 to 266.0   0.8 to 48.3   (118.6, 22.7)
AHB register file             774    21.8 to 149.0   10.8 to 36.2  (50.8, 24.0)
reset synchronizers           8      21.7 to 79.5    34.3 to 35.4  (49.9, 34.8)
============================  =====  ==============  ============  =================

.. figures end compact_floorplan_south

.. figure:: images/ofb_top_compact_placed.png
   :width: 100%

   The placed top of the derivative.

.. figure:: images/ofb_top_compact_routed.png
   :width: 100%

   The routed top of the derivative (``make CONFIG=compact
   floorplan-pictures``).

.. figure:: images/ofb_top_compact_demand_by_half.png
   :width: 100%

   Horizontal routing demand (M2, M4 and M6) of the derivative's first
   global route over the south region and the bottom 12 um of the slice row,
   from its route guides: blue half the nominal tracks in use, yellow three
   quarters (the router's capacity after its 25% reserve), red all
   (``flow/trials/xbar_measure.sh`` on the released top of release 2.1:
   3,434 edges over the reserve, 1,467 nets across x = 265 um).

.. figure:: images/ofb_top_compact_demand_frozen.png
   :width: 100%

   The same with the frozen crossbar, at the same outline, with release
   2.0's scripts (``flow/trials/xbar_trial.sh``).

12.5 Power grid and feed points
-------------------------------

.. figures begin compact_floorplan_feeds

===  ===========  =====  =================================  ==============================
Net  Feed points  Layer  Columns                            Rows
===  ===========  =====  =================================  ==============================
VDD  305          M9     21 columns, x = 27.125 to 527.125  29 rows, y = 19.000 to 250.000
VSS  315          M9     21 columns, x = 20.875 to 520.875  30 rows, y = 19.000 to 256.000
===  ===========  =====  =================================  ==============================

.. figures end compact_floorplan_feeds

12.6 Return latency and return path timing
------------------------------------------

.. figures begin compact_return_latency

=====  ===  ====================  =====================  =====================  =====================
Slice  RTL  routed netlist, ones  routed netlist, seed1  routed netlist, seed2  routed netlist, seed3
=====  ===  ====================  =====================  =====================  =====================
0      11   11                    11                     11                     11
1      11   11                    11                     11                     11
2      11   11                    11                     11                     11
3      11   11                    11                     11                     11
4      11   11                    11                     11                     11
5      11   11                    11                     11                     11
6      11   11                    11                     11                     11
7      11   11                    11                     11                     11
=====  ===  ====================  =====================  =====================  =====================

.. figures end compact_return_latency

.. figures begin compact_return_setup

=====  ===================  ===============  ======================  ======
Slice  Slice to repeater 1  Repeater 1 to 2  Repeater 2 to crossbar  Worst
=====  ===================  ===============  ======================  ======
0      +391.2               +119.4           +98.2                   +98.2
1      +403.9               +160.5           +96.4                   +96.4
2      +405.0               +271.1           +98.9                   +98.9
3      +423.3               +351.6           +156.1                  +156.1
4      +435.9               +363.1           +203.1                  +203.1
5      +416.0               +348.3           +193.5                  +193.5
6      +414.2               +288.3           +105.1                  +105.1
7      +389.3               +159.3           +90.8                   +90.8
=====  ===================  ===============  ======================  ======

.. figures end compact_return_setup

12.7 Clock insertion and hold buffers
-------------------------------------

The core clock tree has a branch at each slice pin, as in release 1.2 but
with no leaf taken out by the tree stage, the structure that the
derivative's trials chose (release 2.0 run record, section 4). In release
2.1 the ECO stage balances each slice's pin between the hold of its inputs
and of its outputs on the extracted layout, by the master of the leaf in
front of the pin or no leaf (specification, section 17.6), and repairs hold
on OpenROAD's RCX extraction, the extraction of sign-off, to 1.0 ps on the
top's own paths and 6.0 ps through the slices' views and from the scan
inputs.

.. figures begin compact_clock_insertion

=========  =====  ======  ======  ======  ======  =======  =======
Partition  Sinks  SS min  SS max  FF min  FF max  Skew SS  Skew FF
=========  =====  ======  ======  ======  ======  =======  =======
top        flops  450.8   473.3   314.0   335.0   22.5     21.0
slice 0    flops  450.6   475.9   323.5   340.9   26.4     17.4
           SRAMs  449.5   456.9   330.9   337.9
slice 1    flops  442.0   467.3   315.2   332.6   26.4     17.4
           SRAMs  440.9   448.3   322.6   329.6
slice 2    flops  435.4   460.8   304.3   321.7   26.5     17.4
           SRAMs  434.3   441.8   311.7   318.6
slice 3    flops  428.9   454.2   303.3   320.6   26.4     17.3
           SRAMs  427.8   435.2   310.7   317.6
slice 4    flops  430.1   455.5   305.0   322.4   26.5     17.4
           SRAMs  429.0   436.5   312.4   319.4
slice 5    flops  439.1   464.5   307.6   325.0   26.5     17.4
           SRAMs  438.0   445.5   315.0   322.0
slice 6    flops  428.9   454.2   303.3   320.7   26.4     17.4
           SRAMs  427.8   435.2   310.7   317.7
slice 7    flops  435.1   460.5   309.3   326.7   26.5     17.4
           SRAMs  434.0   441.5   316.8   323.7
design     all    427.8   475.9   303.3   340.9   48.1     37.6
=========  =====  ======  ======  ======  ======  =======  =======

.. figures end compact_clock_insertion

.. figures begin compact_hold_summary

The routed top holds 317 hold buffers: 5 on ``rd_data`` between the slices and return repeater 1, in 5 chains that start at a slice pin, 292 on the tributary inputs and 20 on the other interfaces. 308 of them are needed: without them their path would miss hold at FF or SS. 4 would pass without them by up to 2 ps, and 5 by more.

.. figures end compact_hold_summary

.. figures begin compact_hold_interfaces

==========================================================  =======  ======  ==============  ========  ========  ===================  ======
Interface                                                   Buffers  Gap FF  Derated gap FF  Chain FF  Slack FF  Slack less chain FF  Gap SS
==========================================================  =======  ======  ==============  ========  ========  ===================  ======
tributary (``trib_*`` into the slices, ``trib_ready`` out)  292      36.8    59.0            16.2      +3.9      -15.9                35.8
read return (``rd_data`` into return repeater 1)            5        16.6    56.9            12.1      +15.9     +4.0                 32.1
return repeaters and crossbar                               10       4.2     43.8            12.8      +9.4      -3.4                 -3.8
scan (scan inputs of flops, scan ports)                     10       6.5     45.7            19.6      +7.1      -29.9                9.8
all                                                         317
==========================================================  =======  ======  ==============  ========  ========  ===================  ======

.. figures end compact_hold_interfaces

.. figures begin compact_hold_needed

==========================================================  =======  ======  ===========================  ==========================
Interface                                                   Buffers  Needed  Pass without, by up to 2 ps  Pass without, by over 2 ps
==========================================================  =======  ======  ===========================  ==========================
tributary (``trib_*`` into the slices, ``trib_ready`` out)  292      292     0                            0
read return (``rd_data`` into return repeater 1)            5        0       0                            5
return repeaters and crossbar                               10       9       1                            0
scan (scan inputs of flops, scan ports)                     10       7       3                            0
all                                                         317      308     4                            5
==========================================================  =======  ======  ===========================  ==========================

.. figures end compact_hold_needed

13 Fast grade
=============

The 1.7 GHz grade (release 3.0) has the compact derivative's floorplan, pins,
grid and clock structure (section 12), and its layouts are built afresh at
588.235 ps. The tables below were measured on the grade's released layouts by
``make CONFIG=fast floorplan-figures``.

The crossbar's first stage and its select logic are padded by 6 sites a
side in placement, so that they spread over the south region (release 3.0
record, section 3.5).

.. figure:: images/ofb_top_fast_placed.png
   :width: 100%

   The placed top of the grade.

.. figure:: images/ofb_top_fast_routed.png
   :width: 100%

   The routed top of the grade (``make CONFIG=fast floorplan-pictures``).

.. figure:: images/ofb_slice_fast_routed.png
   :width: 40%

   The routed slice of the grade.

.. figure:: images/ofb_top_fast_demand.png
   :width: 100%

   Horizontal routing demand of the grade's first global route, drawn as in
   section 12.4 (``flow/trials/xbar_measure.sh`` on the released top of
   release 3.0: 2,155 edges over the reserve, 1,468 nets across
   x = 265 um).

13.1 Return latency and return path timing
------------------------------------------

The return latency is counted in core cycles by the bench's workload run, at
RTL and on the routed netlist.

.. figures begin fast_return_latency

=====  ===  ====================  =====================  =====================  =====================
Slice  RTL  routed netlist, ones  routed netlist, seed1  routed netlist, seed2  routed netlist, seed3
=====  ===  ====================  =====================  =====================  =====================
0      11   11                    11                     11                     11
1      11   11                    11                     11                     11
2      11   11                    11                     11                     11
3      11   11                    11                     11                     11
4      11   11                    11                     11                     11
5      11   11                    11                     11                     11
6      11   11                    11                     11                     11
7      11   11                    11                     11                     11
=====  ===  ====================  =====================  =====================  =====================

.. figures end fast_return_latency

The setup slack of each return hop is listed at SS, at 588.235 ps.

.. figures begin fast_return_setup

=====  ===================  ===============  ======================  ======
Slice  Slice to repeater 1  Repeater 1 to 2  Repeater 2 to crossbar  Worst
=====  ===================  ===============  ======================  ======
0      +326.8               +63.7            +83.9                   +63.7
1      +304.5               +57.4            +75.9                   +57.4
2      +303.8               +136.6           +89.8                   +89.8
3      +291.6               +255.1           +121.1                  +121.1
4      +313.2               +239.1           +121.5                  +121.5
5      +326.9               +270.8           +137.4                  +137.4
6      +326.0               +313.7           +80.2                   +80.2
7      +313.7               +223.8           +78.3                   +78.3
=====  ===================  ===============  ======================  ======

.. figures end fast_return_setup

13.2 Clock insertion and hold buffers
-------------------------------------

The clock tree and the ECO stage are the derivative's (section 12.7).

.. figures begin fast_clock_insertion

=========  =====  ======  ======  ======  ======  =======  =======
Partition  Sinks  SS min  SS max  FF min  FF max  Skew SS  Skew FF
=========  =====  ======  ======  ======  ======  =======  =======
top        flops  446.9   464.3   314.4   330.5   17.4     16.1
slice 0    flops  424.3   447.3   303.0   320.5   23.0     17.5
           SRAMs  426.3   434.9   309.3   316.4
slice 1    flops  434.9   457.9   307.7   325.2   23.0     17.5
           SRAMs  436.9   445.5   314.0   321.1
slice 2    flops  442.4   465.6   303.8   321.2   23.2     17.4
           SRAMs  444.5   453.2   310.1   317.2
slice 3    flops  450.0   473.2   309.7   327.1   23.2     17.4
           SRAMs  452.1   460.8   316.0   323.1
slice 4    flops  440.4   463.4   313.1   330.6   23.0     17.5
           SRAMs  442.5   451.1   319.4   326.5
slice 5    flops  436.3   459.3   306.0   323.5   23.0     17.5
           SRAMs  438.3   446.9   312.3   319.4
slice 6    flops  423.0   446.0   301.6   319.0   23.0     17.4
           SRAMs  425.1   433.7   307.9   315.0
slice 7    flops  430.1   453.2   308.3   325.7   23.1     17.4
           SRAMs  432.2   440.8   314.5   321.6
design     all    423.0   473.2   301.6   330.6   50.2     29.0
=========  =====  ======  ======  ======  ======  =======  =======

.. figures end fast_clock_insertion

.. figures begin fast_hold_summary

The routed top holds 34 hold buffers: 0 on ``rd_data`` between the slices and return repeater 1, in 0 chains that start at a slice pin, 0 on the tributary inputs and 34 on the other interfaces. 22 of them are needed: without them their path would miss hold at FF or SS. 11 would pass without them by up to 2 ps, and 1 by more.

.. figures end fast_hold_summary

.. figures begin fast_hold_interfaces

=======================================  =======  ======  ==============  ========  ========  ===================  ======
Interface                                Buffers  Gap FF  Derated gap FF  Chain FF  Slack FF  Slack less chain FF  Gap SS
=======================================  =======  ======  ==============  ========  ========  ===================  ======
return repeaters and crossbar            20       4.1     43.5            13.4      +11.4     -3.5                 -4.6
scan (scan inputs of flops, scan ports)  14       4.4     41.6            18.6      +10.0     -27.5                7.8
all                                      34
=======================================  =======  ======  ==============  ========  ========  ===================  ======

.. figures end fast_hold_interfaces

.. figures begin fast_hold_needed

=======================================  =======  ======  ===========================  ==========================
Interface                                Buffers  Needed  Pass without, by up to 2 ps  Pass without, by over 2 ps
=======================================  =======  ======  ===========================  ==========================
return repeaters and crossbar            20       12      8                            0
scan (scan inputs of flops, scan ports)  14       10      3                            1
all                                      34       22      11                           1
=======================================  =======  ======  ===========================  ==========================

.. figures end fast_hold_needed

14 Spare base
=============

The base of release 3.1 has the grade's floorplan, pins, grid, clock
structure and padding (section 13), with 40 groups of 16 spare cells in the
top's south region and 8 in each slice (specification, section 19, and
release 3.1 run record, section 2). The groups go where the first placement
put the logic, at a pitch of 20.9 um at the top and 39.8 um in the slice,
and none stands in a channel between slices or in a macro halo. Five of the
top's groups, in the register port's corner, have their flops on ``hclk``.

.. figure:: images/ofb_top_spare_spares.png
   :width: 100%

   The base's top with its spare cells in red, each group framed
   (``make CONFIG=spare spare-pictures``).

.. figure:: images/ofb_slice_spare_spares.png
   :width: 30%

   The base's slice with its spare groups.

The tables below were measured on the base's layouts by ``make
CONFIG=spare floorplan-figures``. Revision 1 keeps every cell of the base
in its place, so its clock tree and hold buffers are the base's.

14.1 Return latency and return path timing
------------------------------------------

.. figures begin spare_return_latency

=====  ===  ====================  =====================  =====================  =====================
Slice  RTL  routed netlist, ones  routed netlist, seed1  routed netlist, seed2  routed netlist, seed3
=====  ===  ====================  =====================  =====================  =====================
0      11   11                    11                     11                     11
1      11   11                    11                     11                     11
2      11   11                    11                     11                     11
3      11   11                    11                     11                     11
4      11   11                    11                     11                     11
5      11   11                    11                     11                     11
6      11   11                    11                     11                     11
7      11   11                    11                     11                     11
=====  ===  ====================  =====================  =====================  =====================

.. figures end spare_return_latency

.. figures begin spare_return_setup

=====  ===================  ===============  ======================  ======
Slice  Slice to repeater 1  Repeater 1 to 2  Repeater 2 to crossbar  Worst
=====  ===================  ===============  ======================  ======
0      +305.9               +74.7            +25.7                   +25.7
1      +299.7               +72.5            +73.5                   +72.5
2      +299.8               +136.3           +70.6                   +70.6
3      +331.2               +241.5           +107.2                  +107.2
4      +306.5               +218.8           +131.0                  +131.0
5      +317.3               +294.6           +148.7                  +148.7
6      +316.8               +184.1           +97.6                   +97.6
7      +289.8               +139.2           +94.5                   +94.5
=====  ===================  ===============  ======================  ======

.. figures end spare_return_setup

14.2 Clock insertion and hold buffers
-------------------------------------

.. figures begin spare_clock_insertion

=========  =====  ======  ======  ======  ======  =======  =======
Partition  Sinks  SS min  SS max  FF min  FF max  Skew SS  Skew FF
=========  =====  ======  ======  ======  ======  =======  =======
top        flops  453.8   479.9   318.7   341.0   26.1     22.3
slice 0    flops  465.4   487.7   334.1   356.6   27.9     22.5
           SRAMs  459.8   478.2   337.8   350.7
slice 1    flops  457.0   479.3   326.3   348.9   27.9     22.6
           SRAMs  451.4   469.8   330.1   343.0
slice 2    flops  466.2   488.6   324.7   347.3   28.1     22.6
           SRAMs  460.5   479.1   328.5   341.4
slice 3    flops  457.1   479.4   324.2   346.7   28.0     22.5
           SRAMs  451.4   469.9   327.9   340.8
slice 4    flops  447.9   470.1   318.2   340.8   27.9     22.6
           SRAMs  442.2   460.7   322.0   334.9
slice 5    flops  460.6   482.9   318.8   341.3   28.0     22.5
           SRAMs  454.9   473.4   322.5   335.4
slice 6    flops  453.3   475.6   319.4   341.9   28.0     22.5
           SRAMs  447.6   466.1   323.2   336.1
slice 7    flops  459.3   481.6   328.2   350.8   28.0     22.6
           SRAMs  453.6   472.1   332.0   344.9
design     all    442.2   488.6   318.2   356.6   46.4     38.4
=========  =====  ======  ======  ======  ======  =======  =======

.. figures end spare_clock_insertion

.. figures begin spare_hold_summary

The routed top holds 56 hold buffers: 0 on ``rd_data`` between the slices and return repeater 1, in 0 chains that start at a slice pin, 14 on the tributary inputs and 42 on the other interfaces. 48 of them are needed: without them their path would miss hold at FF or SS. 6 would pass without them by up to 2 ps, and 2 by more.

.. figures end spare_hold_summary

.. figures begin spare_hold_interfaces

==========================================================  =======  ======  ==============  ========  ========  ===================  ======
Interface                                                   Buffers  Gap FF  Derated gap FF  Chain FF  Slack FF  Slack less chain FF  Gap SS
==========================================================  =======  ======  ==============  ========  ========  ===================  ======
tributary (``trib_*`` into the slices, ``trib_ready`` out)  14       33.0    55.9            11.9      +7.8      -4.5                 35.1
AHB register port                                           1        4.0     8.6             11.5      +12.4     +0.9                 7.4
return repeaters and crossbar                               31       9.3     49.7            13.3      +7.0      -5.0                 1.3
scan (scan inputs of flops, scan ports)                     9        5.2     42.4            28.8      +9.2      -34.8                8.7
other top registers (sequencer, register crossing)          1        -0.3    39.7            16.4      +16.2     -0.2                 -10.0
all                                                         56
==========================================================  =======  ======  ==============  ========  ========  ===================  ======

.. figures end spare_hold_interfaces

.. figures begin spare_hold_needed

==========================================================  =======  ======  ===========================  ==========================
Interface                                                   Buffers  Needed  Pass without, by up to 2 ps  Pass without, by over 2 ps
==========================================================  =======  ======  ===========================  ==========================
tributary (``trib_*`` into the slices, ``trib_ready`` out)  14       10      3                            1
AHB register port                                           1        0       1                            0
return repeaters and crossbar                               31       30      1                            0
scan (scan inputs of flops, scan ports)                     9        7       1                            1
other top registers (sequencer, register crossing)          1        1       0                            0
all                                                         56       48      6                            2
==========================================================  =======  ======  ===========================  ==========================

.. figures end spare_hold_needed

15 Releases 1.2.1 to 3.1.1
==========================

Releases 1.2.1, 2.1.1, 3.0.1 and 3.1.1 keep the floorplans, pins, grids and
clock structures of releases 1.2, 2.1, 3.0 and 3.1's base, and each slice
layout is its release's. The tops are laid out afresh from the mended RTL,
so the tables of sections 9, 12, 13 and 14, which name their releases, do
not describe them. Their clock, hold buffer and timing figures are in the
run record of releases 1.2.1 to 3.1.1. Three settings of the top's layout
change, each for a failing case shown in that record.

- The 1.5 GHz top balances each slice's clock pin by the master of its
  leaf, as the derivative does, and keeps every leaf. The tree builder
  had left slice 6's pin 25 ps late.
- The ECO stage's hold margin at the slice boundary is 12 ps at 1.5 GHz,
  10 ps in the compact derivative and the spare base, and 5 ps in the
  grade, each the smallest that met flat FF hold on its top.
- The grade's route stage closes a band of 0.3 um along the die's edge to
  wires on M2, M3, M6 and M7, with a 2 um window round the clock pin. The
  router had run a net 0.08 um from the south edge, which the hand-off
  abstract does not allow (Kakamega-OFB integration notes, section 2). The
  spare base takes the band with the grade's settings.

16 Releases 1.2.2 to 3.1.2
==========================

Releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2 keep the floorplans, pins, grids and
clock structures of releases 1.2.1 to 3.1.1, and each slice layout is its
release's. The tops are laid out afresh from RTL with one more register
port counter; their clock, hold buffer and timing figures are in the run
record of releases 1.2.2 to 3.1.2. Three settings of the top's layout
change, each for a failing case shown in that record.

- The 1.5 GHz top closes each top scan chain with the registers on the
  slices' clock branches, as the derivative does. A scan hop from a branch
  register to the register tree had missed sign-off hold at FF by 1.3 ps.
- The grade's ECO stage keeps 13 ps of hold margin at the slice boundary,
  in place of 5 ps. Slice 0's tributary inputs had missed flat FF hold by
  3.9 ps.
- The spare base's ECO stage keeps 5 ps there, in place of 10 ps. Its line
  outputs had missed flat setup by 0.9 ps.
