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

Every figure below was measured by ``make floorplan-figures`` in the clean
sign-off run (commit ``4696a32``, rebuilt from a fresh checkout by ``make
signoff``), whose layouts are byte for byte those of the RTL-freeze sign-off
at commit ``88bb9ea``. The same target on the freeze build gave the same
tables. That target writes ``build/figures/*.txt``, and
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
hold buffers                  7,685  2.9 to 596.8    31.3 to 296.5  (302.7, 103.7)
clock buffers                 265    2.3 to 561.4    1.9 to 110.2   (271.9, 86.7)
return repeater 1             2,048  26.5 to 548.0   98.8 to 110.2  (299.3, 102.6)
return repeater 2             2,048  76.3 to 525.4   41.0 to 107.2  (297.4, 93.2)
request and status repeaters  232    53.9 to 531.8   98.8 to 109.3  (296.8, 99.6)
sequencer                     723    140.6 to 397.8  52.9 to 97.5   (206.1, 81.8)
crossbar                      3,494  214.1 to 341.3  27.0 to 95.6   (292.8, 64.8)
line output registers         646    209.1 to 355.7  24.0 to 54.5   (302.7, 36.7)
register crossing, core side  547    85.5 to 315.1   51.8 to 98.3   (146.3, 77.2)
AHB register file             774    77.8 to 139.8   61.6 to 96.9   (101.1, 77.2)
reset synchronizers           8      77.4 to 143.0   63.7 to 69.4   (106.8, 67.0)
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
0      +307.5               +119.3           +97.7                   +97.7
1      +284.7               +152.0           +74.2                   +74.2
2      +281.9               +332.0           +104.1                  +104.1
3      +302.1               +340.1           +236.0                  +236.0
4      +282.2               +344.9           +196.7                  +196.7
5      +275.2               +304.1           +106.8                  +106.8
6      +273.6               +198.8           +80.1                   +80.1
7      +298.9               +103.2           +104.0                  +103.2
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
top        flops  427.5   446.8   298.6   314.1   19.3     15.5
slice 0    flops  431.6   459.5   300.5   323.6   27.9     23.1
           SRAMs  433.5   441.7   313.1   319.0
slice 1    flops  424.7   452.5   294.0   317.1   27.8     23.1
           SRAMs  426.5   434.7   306.6   312.5
slice 2    flops  418.8   446.6   288.2   311.3   27.8     23.1
           SRAMs  420.6   428.8   300.8   306.7
slice 3    flops  412.0   439.9   283.2   306.3   27.9     23.1
           SRAMs  413.9   422.0   295.8   301.7
slice 4    flops  416.3   444.2   287.2   310.3   27.9     23.1
           SRAMs  418.2   426.3   299.8   305.7
slice 5    flops  421.9   449.7   292.9   316.0   27.8     23.1
           SRAMs  423.8   431.9   305.5   311.4
slice 6    flops  428.3   456.1   299.3   322.5   27.8     23.2
           SRAMs  430.1   438.3   311.9   317.8
slice 7    flops  429.3   457.1   301.4   324.6   27.8     23.2
           SRAMs  431.1   439.3   314.0   320.0
design     all    412.0   459.5   283.2   324.6   47.5     41.4
=========  =====  ======  ======  ======  ======  =======  =======

.. figures end clock_insertion

The limits are 650 ps of insertion, 60 ps of skew within a partition and
120 ps over the design (specification, section 11). Slice 3 is reached
earliest and slices 0 and 7 latest. The same run measured ``hclk`` at its 776
registers from 112.8 to 117.2 ps at the slow corner, with 4.4 ps of skew.

10 Hold buffers
===============

Hold repair of the top names its buffers ``hold<n>``. Each buffer of the
routed top was filed under the interface of the worst hold path through its
input, at the fast corner in mode ``func``.

.. figures begin hold_summary

The routed top holds 7,685 hold buffers. Of these, 5,851 (76.1%) lie on ``rd_data`` between the slices and return repeater 1, in 1,654 chains that start at a slice pin, and 1,496 (19.5%) on the tributary inputs. The other 338 are spread over the remaining interfaces.

.. figures end hold_summary

The table below gives the count by interface and, as medians over each
interface's buffers, the clock arrivals that explain them, in ps. Gap is the
capture register's clock arrival less the launch register's, each taken as the
mean of its early and late arrival (the data arrival for an input port).
Derated gap is the late capture arrival less the early launch arrival, which
the hold check compares. Chain is the delay of the hold buffers on the path,
and the last but one column the worst slack less that delay, an estimate of
the slack without the buffers.

.. figures begin hold_interfaces

==========================================================  =======  ======  ==============  ========  ========  ===================  ======
Interface                                                   Buffers  Gap FF  Derated gap FF  Chain FF  Slack FF  Slack less chain FF  Gap SS
==========================================================  =======  ======  ==============  ========  ========  ===================  ======
tributary (``trib_*`` into the slices, ``trib_ready`` out)  1,496    13.1    33.4            32.4      +37.1     +12.9                45.6
read return (``rd_data`` into return repeater 1)            5,851    4.9     44.4            52.3      +45.9     +2.8                 3.0
status (``st_*`` into the status repeater)                  87       6.4     44.9            36.2      +69.4     +21.0                18.0
return repeaters and crossbar                               22       4.3     43.1            17.4      +28.5     +16.0                3.8
line output                                                 6        5.2     43.5            29.2      +41.2     +17.7                3.0
scan (scan inputs of flops, scan ports)                     219      2.5     41.3            18.5      +17.6     -6.7                 2.7
other top registers (sequencer, register crossing)          4        8.6     47.1            12.4      +34.1     +21.5                0.0
all                                                         7,685
==========================================================  =======  ======  ==============  ========  ========  ===================  ======

.. figures end hold_interfaces

The read return buffers are listed by slice below, with the clock arrivals at
the slice pin, at the slice's output registers and at return repeater 1, in ps
at the fast corner, and the distance from the slice pin to the repeater's
clock at both corners.

.. figures begin hold_read_return

=====  =======  ======  ============  ==============  ==============  ======  =======================  ==========
Slice  Buffers  Chains  Slice pin FF  Launch FF       Repeater 1 FF   Gap FF  Repeater 1 after pin FF  Same at SS
=====  =======  ======  ============  ==============  ==============  ======  =======================  ==========
0      432      151     187.4         290.6 to 296.1  282.9 to 293.8  -4.9    99.7                     153.7
1      636      196     181.4         284.6 to 290.1  284.0 to 291.8  2.5     108.1                    162.8
2      976      255     176.0         279.2 to 284.6  284.1 to 294.1  10.4    116.2                    171.3
3      960      256     171.4         274.6 to 280.0  281.6 to 288.6  7.6     113.4                    170.2
4      985      256     175.2         278.2 to 283.7  285.0 to 290.7  7.7     112.8                    169.0
5      1,018    253     180.5         283.6 to 289.1  286.2 to 292.0  3.7     110.1                    165.8
6      450      143     186.5         289.7 to 295.1  284.9 to 291.2  -3.6    102.0                    157.1
7      394      144     188.3         291.5 to 297.0  283.6 to 287.8  -7.9    98.5                     153.8
=====  =======  ======  ============  ==============  ==============  ======  =======================  ==========

.. figures end hold_read_return

The read return hop has almost no logic. Both of its registers sit at the
slice's south edge, so its data path is one clock-to-output and a short wire.
The top's clock tree counts the depth of the slice's own tree at each slice
pin, so return repeater 1 is clocked about 100 ps (FF) and 150 to 170 ps (SS)
after the slice pin. This is the distance of about 165 ps that the first
routing record of the top quoted. The slice's output registers lie the same
depth behind the pin, behind the slice's output clock gate, so the nominal gap
between the two ends is small. The central slices, whose pins are reached
earliest, have a positive nominal gap and carry about twice the buffers of the
outer ones.

The hold check compares the early launch arrival with the late capture
arrival, and the two clock paths share only the first few stages of the tree.
The worst read return hold paths are broken down below, in ps, one through
hold buffers and one over every bit, from the same flat sessions.

.. figures begin hold_read_return_ends

At FF the worst path runs through hold buffers from ``g_slice[2].u_slice/u_frame_buffer.rd_data[164]$_DFF_P_`` to ``g_slice[2].u_return_pipe.return_first[164]$_DFF_P_``, and over every bit from ``g_slice[6].u_slice/u_frame_buffer.rd_data[51]$_DFF_P_`` to ``g_slice[6].u_return_pipe.return_first[51]$_DFF_P_``.

.. figures end hold_read_return_ends

.. figures begin hold_read_return_path

=========================================  ===========  ==========  ===========  ==========
Item                                       Buffered FF  Any bit FF  Buffered SS  Any bit SS
=========================================  ===========  ==========  ===========  ==========
launch clock at the slice register, early  261.5        273.6       387.9        387.5
clock stages to it                         12           12          12           12
clock-to-output and slice output logic     67.3         60.9        122.3        127.3
hold buffers of the top                    32.0         0.0         51.7         0.0
data arrival                               360.8        334.5       561.9        514.8
capture clock at return repeater 1, late   313.9        307.6       436.4        438.9
clock stages to it                         13           13          13           13
clock stages shared by both                5            4           4            4
hold uncertainty                           +8.0         +8.0        +8.0         +8.0
common path pessimism given back           -14.9        -12.2       -17.3        -17.3
library hold time                          +7.9         +6.8        +10.6        +8.1
data required                              314.9        310.2       437.8        437.6
slack                                      +45.9        +24.4       +124.1       +77.1
slack without the hold buffers             +13.9        +24.4       +72.4        +77.1
=========================================  ===========  ==========  ===========  ==========

.. figures end hold_read_return_path

With the 5% derates on clock paths of 12 and 13 stages, the capture clock
comes 34 to 52 ps after the launch clock at FF on these two paths, of which
the check gives back 12 to 15 ps of common path. Uncertainty and hold time add about 15 ps, so a
clock-to-output of about 60 ps leaves the hop with little margin. On the
extracted layout it still holds without the chains (slack without the hold
buffers, and the last but one column of the interface table), but by less
than the 10 ps of margin that the top's hold repair asks for at some bits.

The chains were added at the clock tree and global-route stages of the top,
whose repair timed the slices by their Liberty views on estimated parasitics.
The stage logs of the top report 1,085 endpoints below the target
after the clock tree, worst -27.6 ps on a tributary pin of slice 7, and 1,873
buffers, then 978 endpoints at global route, worst -15.4 ps at return
repeater 1 of slice 4, and 6,054 buffers, after which the worst endpoint had
+10.2 ps. The top's final timing, which reads the slices' Liberty views with
the extracted parasitics, gives the same figures for the buffered path above
as the flat session. The estimates of the earlier stages were therefore more
pessimistic for these hops than the extracted layout, and the hold target of
10 ps was met with chains that the final layout needs only in part. The
estimate without the chains ignores the change in wiring that removing a
chain would bring.

The tributary inputs have a minimum input delay of 0 ps from the mean clock
arrival, while the slices' input registers are clocked later, so their buffers
have a similar cause.

11 Not measured
===============

Setup at the fast corner, the typical corner, crosstalk and clock slew were
not reported here. The SRAMs have typical views only, derated by 10%, so
the SRAM clock arrivals and paths through them are estimates. The return
latency was taken from the sign-off run's simulation logs and was not run
again on these layouts. The placement figures give the extent of cell origins
and do not account for cell widths.
