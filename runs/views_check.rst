Hand-off views and their check
==============================

Release 1.0.1 changes the hand-off views only. This record gives the clean
rebuild of the views at commit d862327, their check, the cause of the
optimistic output arcs that release 1.0 listed, and the runs that show each
check failing. Every figure below comes from the clean run unless its
paragraph names another.

Clean run
---------

A fresh clone of main at commit d862327, with ``build`` linked to an empty
folder, ran ``make THREADS=8`` and then ``make views-check views-check-bad
THREADS=8`` on the 15-core machine, with no other heavy job. ``make`` built
both levels from synthesis to GDS and wrote the views in 3 min 34 s; the
checks took 2 min 15 s and passed (``views_check: PASS, 0 failures``), and every bad view
failed as intended. The tables below equal those of the working build's
check line for line. ``make views`` cannot run alone on a clean checkout: it
reads the finished layouts and never builds them.

The layouts are those of release 1.0, as an earlier clean run at commit
7d8450b also found. The table gives the first 16 digits of
the SHA-256 of each final file in the clean run and in the release 1.0 build
(the clean sign-off run's layouts, which the freeze build matched byte for
byte). The GDS files differ only in the date fields of their BGNLIB and BGNSTR
records, which the stream writer stamps with the time of writing: compared
record by record with those fields masked, by hand with a short script, the
top's 14,174,343 records and the slice's 2,194,389 agree.

=======================  ================  ================  ===========
File                     Clean run         Release 1.0       Agree
=======================  ================  ================  ===========
top/final.def            0efb837d72ebcf25  0efb837d72ebcf25  yes
top/final.v              4cde7a78c7e19081  4cde7a78c7e19081  yes
top/final.odb            4beb0149fa8215e4  4beb0149fa8215e4  yes
top/final.spef           a837562300cd3767  a837562300cd3767  yes
top/final.gds            587d78df16eeae81  e8327bc2fc34feda  dates only
slice/final.def          290880debb84d798  290880debb84d798  yes
slice/final.v            260cecbf3a129a43  260cecbf3a129a43  yes
slice/final.spef         3838889a34c0af33  3838889a34c0af33  yes
slice/final.gds          0e19a13c6e119c39  2b911fca87d5eea2  dates only
slice/ofb_slice_ss.lib   db1cebb65d420c1c  db1cebb65d420c1c  yes
=======================  ================  ================  ===========

Loading
-------

Each view was loaded in a timing session of its own, as in release 1.0: the
LEF with the kit's LEFs, the netlist linked with the slow Liberty, each mode's
SDC into that netlist, each corner's SPEF into it. All passed, among them:

.. code-block:: text

   PASS  ofb_top: LEF of 1881 signal pins equals the linked netlist's ports, supply pins VDD (POWER, 47 shapes), VSS (GROUND, 48 shapes), obstructions on 14 layers
   PASS  build/views/ofb_top/ofb_top_func.sdc: reads into the netlist without a warning, clocks core_clk 666.667 ps, hclk 2000 ps
   PASS  build/views/ofb_top/ofb_top.lef: none of 1976 pin shapes overlaps an obstruction on its layer
   PASS  build/views/ofb_top/ofb_top.lef: routed out to every pin: 1881 signal nets; n_0 meets a 0.16 um pin on M6 with a wire of that width; Rect Only between a net's wire and its own pin, 1 times: net:n_0; 0 unrouted nets, 0 violations against the abstract; VDD pins reached by 658 vias from Pad; VSS pins reached by 720 vias from Pad

Stand-alone SDC
---------------

Release 1.0 wrote each level's SDC with every port budget against a register
inside the level (``-reference_pin``), which a user of the Liberty cannot
name, and the top's was written from the top alone, where the slices are
blocks: its ``core_clk`` reference arrived 21.8 ps later than the one that flat
timing picks. ``flow/views/reference.tcl`` now measures the reference latency
in each level's sign-off timing (the top flat with the eight slice netlists
and their parasitics, the slice alone), per clock, mode and corner, from the
clock network delay of a port's worst path. ``flow/views/sdc_reference.py``
writes it into each budget: input ``-max`` plus the late latency at SS, input
``-min`` plus the early latency at FF, output ``-max`` less the early latency
at SS, output ``-min`` less the late latency at FF. The files then name ports,
clocks and library cells only, and carry a table of the latencies in their
header. The latencies in ps, ``func``:

==========  ==========  ========  ========  =========  =========
Level       Clock       Input     Output    Input      Output
                        max, SS   max, SS   min, FF    min, FF
==========  ==========  ========  ========  =========  =========
ofb_top     core_clk    415.58    358.64    280.91     323.03
ofb_top     hclk        116.48    97.27     66.42      78.24
ofb_slice   core_clk    173.94    144.78    94.98      111.55
==========  ==========  ========  ========  =========  =========

``shift`` gives the same figures within 0.0003 ps. The check below finds each
budget where sign-off places it, to 0.00 ps in every group of both levels at
SS and FF (column "placed").

Timing view against sign-off
----------------------------

The check instantiates each level's Liberty once in a wrapper, reads the
level's written ``func`` SDC into it unedited, with the kit's Liberty of the
same corner, and sets the setup slack at SS and the hold slack at FF of every
port and every group's worst path against the level's sign-off timing. A
view may read at most 10 ps (setup) or 4 ps (hold) more slack than sign-off:
half the clock uncertainty of each check (20 and 8 ps), which covers table
interpolation and the pin capacitance that stands for each port's routed net.
It may read less. The tables give the clean run's figures in ps; "diff" is
view less sign-off at the group's worst path, "port" the largest difference
over the group's ports, "least" the smallest.

``ofb_top``, setup at SS:

==============  ========  ========  =======  =======  ================  =======  ======
Group           View      Sign-off  Diff     Port     Worst port        Least    Ports
==============  ========  ========  =======  =======  ================  =======  ======
trib_in         47.76     47.72     0.04     0.09     trib_data[665]    -0.79    1048
ahb_in          664.06    663.91    0.15     0.19     hwdata[31]        -2.67    49
scan_core_in    137.81    141.65    -3.84    -0.18    scan_in[38]       -3.84    7
scan_hclk_in    1053.55   1057.33   -3.78    -3.78    scan_in[39]       -3.78    1
trib_out        7.45      29.79     -22.34   -18.04   trib_ready[7]     -35.38   8
line_out        -1.26     25.33     -26.59   -26.18   line_data[44]     -26.82   646
ahb_out         584.68    596.55    -11.87   -11.56   hrdata[13]        -19.26   34
==============  ========  ========  =======  =======  ================  =======  ======

``ofb_top``, hold at FF:

==============  ========  ========  =======  =======  ================  =======  ======
Group           View      Sign-off  Diff     Port     Worst port        Least    Ports
==============  ========  ========  =======  =======  ================  =======  ======
trib_in         36.99     37.04     -0.05    0.58     trib_data[197]    -0.09    1048
ahb_in          17.97     17.31     0.66     2.12     hwdata[28]        -0.21    49
scan_core_in    29.55     26.58     2.97     3.20     scan_in[32]       0.19     7
scan_hclk_in    10.44     7.33      3.11     3.11     scan_in[39]       3.11     1
trib_out        39.52     54.52     -15.00   -12.36   trib_ready[5]     -26.81   8
line_out        2.67      17.65     -14.98   -14.84   line_data[284]    -15.20   646
ahb_out         72.98     79.72     -6.74    -6.73    hrdata[6]         -11.05   34
==============  ========  ========  =======  =======  ================  =======  ======

``ofb_slice``, setup at SS and hold at FF:

==============  ================  ==========  ======  ================  ==========
Group           Setup diff        Port        Ports   Hold diff         Port
==============  ================  ==========  ======  ================  ==========
trib_in         -0.60             0.12        131     0.05              0.47
south_in        -0.02             0.11        51      -0.07             0.22
scan_in         0.08              0.10        4       -0.08             -0.07
trib_out        -4.68             -4.68       1       -6.28             -6.28
south_out       -4.58             -4.48       282     -6.29             -6.22
scan_out        -4.58             -4.57       4       -6.34             -6.23
==============  ================  ==========  ======  ================  ==========

The scan output groups of the top have no path in ``func`` in either timing,
and the scan inputs 0 to 31 are false there; the ports that neither session
times are counted out of both alike. The most optimistic figure is 3.20 ps of
hold at ``scan_in[32]``, under the 4 ps tolerance. Its cause was not
examined.

Netlist view in both modes
--------------------------

The Liberty views hold ``func`` only, so ``shift`` is to be timed at the next
level on the top's netlist. The check therefore also reads the top's final
netlist and SPEF from the views, the slices through their Liberty, and the
top's stand-alone SDC of each mode as it stands (``check_netlist_view.tcl``),
and sets it against flat timing of the same mode. The table gives the
largest difference over each group's ports, view less flat timing, in ps:

==============  ============  ============  ============  ============
Group           func, SS      func, FF      shift, SS     shift, FF
                setup         hold          setup         hold
==============  ============  ============  ============  ============
trib_in         -0.01         0.67          -0.01         0.67
ahb_in          0.00          0.00          0.00          0.00
scan_core_in    0.00          0.00          0.01          0.02
scan_hclk_in    0.00          0.00          0.00          0.00
trib_out        -17.74        -12.29        -17.74        -12.29
line_out        -25.98        -14.88        -25.98        -14.88
ahb_out         -11.20        -6.83         -11.20        -6.83
scan_core_out   no path       no path       -17.61        -11.59
scan_hclk_out   no path       no path       -11.21        -6.83
==============  ============  ============  ============  ============

Every budget lands where flat timing places it (0.00 ps) in both modes, so
the ``shift`` file's latencies are checked too. The outputs read less than
flat timing for the same reason as the Liberty: with the budget counted from
the clock port, the reference register's reconvergence credit is gone. In
``shift`` that takes the hold slack of ``line_out`` at FF to -2.35 ps in the
netlist view, against +12.53 ps in flat timing, so an integrator who times
``shift`` this way sees a hold miss of 2.35 ps at the line outputs that the
layout does not have.

Cause of the optimistic output arcs
-----------------------------------

Release 1.0 found the top's Liberty reading up to 16.0 ps more setup slack
than flat timing at its output groups. The cause is in how the views are
written and read, not in the slices' own views:

- The timing model writer builds the clock-to-output arcs from underated
  delays. In a session of the slice at SS (scratch, ``build/h_v12``), the
  model written with the SDC's 5% derates and the model written with them set
  to 1.0 hold the same clock-to-output arcs at ``trib_ready`` (for example
  389.47 ps at the first table point in both), while their setup arcs differ
  (21.92 against 7.94 ps at the first point of one input): the check arcs
  carry the derates, the delay arcs do not.
- Release 1.0's check timed the wrapper without derates, so the delay arcs
  never took them. With the written SDC, whose derates then act on the
  Liberty's delay arcs as on any cell, every output group reads less slack
  than sign-off. The rest of the difference is the reconvergence credit that
  flat timing grants between the launching register and the reference
  register, which a view cannot hold: at ``trib_ready[7]`` flat timing credits
  17.27 ps and the view reads 18.04 ps less, so the arcs themselves agree
  within 0.8 ps there. Taking the slices through their own views, the second
  candidate, costs under 1 ps on that path.

Read as release 1.0's check read them, without derates, the same views give
the "before" figures below (a copy of the views with the two
``set_timing_derate`` lines taken out of each level's ``func`` SDC, checked
by hand with ``--timing-only`` in ``build/h_views/noderate``). At SS they
repeat release 1.0's record (16.02 ps at ``trib_ready[7]``, 11.59 ps at
``hresp``, 5.88 ps at ``line_data[68]``). The table gives the largest
difference over each group's ports, view less sign-off, in ps; a positive
figure is optimistic.

================  ==========  ===========  ==========  ===========
Group             SS before   SS after     FF before   FF after
================  ==========  ===========  ==========  ===========
top trib_in       0.34        0.09         0.73        0.58
top ahb_in        0.46        0.19         2.64        2.12
top scan_core     0.32        -0.18        3.77        3.20
top scan_hclk     -2.59       -3.78        3.70        3.11
top trib_out      16.02       -18.04       7.67        -12.36
top line_out      5.88        -26.18       4.70        -14.84
top ahb_out       11.59       -11.56       4.09        -6.73
slice trib_in     0.35        0.12         0.74        0.47
slice south_in    0.34        0.11         0.45        0.22
slice scan_in     0.33        0.10         0.08        -0.07
slice trib_out    15.86       -4.68        4.17        -6.28
slice south_out   14.37       -4.48        3.88        -6.22
slice scan_out    15.60       -4.57        3.99        -6.23
================  ==========  ===========  ==========  ===========

Release 1.0 judged inputs at SS only, on both sides of the tolerance, and
compared neither hold nor the slice.

Top abstract
------------

The abstract writer covers every occupied layer of the top with one
obstruction, over every pin, M9 included. ``flow/views/lef_cut.py`` now cuts
each edge pin and a gap of its layer's spacing along the edge out of the
obstruction on its layer, leaves no obstruction on M9 (the final DEF shows
only the VDD and VSS straps there) and gives the cut obstructions of M4, M5
and M6 the layer's width as design-rule width, after checking in the final
DEF that only the pins' own narrow wires lie within 0.2 um of the edge (1870
pin nets). The run gave 357, 1705 and 3 obstruction rectangles on M4, M5 and
M6, and no pin shape overlapping an obstruction.

``flow/views/check_lef_route.tcl`` places one instance of the abstract on a
die 20.16 um larger on each side, on the platform's tracks, and routes a net
from each signal pin to an I/O pin on the die's edge opposite it: all 1881
routed, with no violation against the abstract. The router met the 0.16 um
``core_clk`` pin on M6 with a wire of the pin's width, and its taper into the
pin broke the rect-only rule of M6 once, between the net's own wire and its
pin; that is reported and does not fail the check. Pad straps across the
instance joined the M9 supply pins with 658 vias on VDD and 720 on VSS.

The router of the layout flow also routed out, with no violation, to the
release 1.0 abstract with its pins covered, so the route-out check alone does
not show that pins are uncovered; the overlap check does.

Failing runs
------------

``make views-check-bad`` makes each fault in a copy of the views and fails
unless the check fails on it in the named way. In the clean run:

==========================================================  =================================================
Fault                                                       Check's verdict
==========================================================  =================================================
setup arc of ``trib_data[1008]`` lowered by 30 ps, SS       trib_in MISS optimistic, +30.04 ps at the port
clock-to-output arcs of ``trib_ready[7]`` cut by 10%, SS    trib_out MISS optimistic, +53.02 ps at the port
hold arc of ``trib_data[197]`` lowered by 20 ps, FF         trib_in MISS optimistic, +20.58 ps at the port
every core_clk input ``-max`` budget 2 ps earlier, func     trib_in and scan_core_in MISS placed, -2.00 ps
the same in the ``shift`` SDC (netlist view)                trib_in and scan_core_in MISS placed, -2.00 ps
the writer's own abstract, pins covered                     1976 of 1976 pin shapes overlap an obstruction
cut abstract without design-rule width                      3942 routing violations against the abstract
==========================================================  =================================================

Sign-off
--------

The layouts are unchanged, so the sign-off of release 1.0 stands (clean
sign-off run and release bars). With the testbench files now in the locked
set, the sign-off command's ``lock``, ``design`` and ``bench`` checks were run
at both levels at commit 7d8450b, each with its own ``--out``:

.. code-block:: text

   signoff run signoff/ofb_slice.toml --only lock,design,bench -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        15 of 15 items passed, 68 s
   signoff run signoff/ofb_top.toml --only lock,design,bench -j 4
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        16 of 16 items passed, 91 s

Each ends SIGNOFF PARTIAL, as a run with ``--only`` does.

Time
----

======================================================  ========
Command (clean run, 8 threads)                          Wall
======================================================  ========
make (both levels, synthesis to GDS, and the views)     3:34
make views-check views-check-bad                        2:15
======================================================  ========

Weaknesses and what was not checked
-----------------------------------

- The Liberty views hold ``func`` only. ``shift`` is timed on the top's
  netlist with its SPEF, the slice's Liberty and ``ofb_top_shift.sdc``; read
  so, ``line_out`` shows a hold miss of 2.35 ps at FF in ``shift`` that flat
  timing does not.
- TT was not compared, and each SPEF of a level is the one extraction under
  three names, since the kit has one set of extraction rules.
- The Liberty views leave out path exceptions with ``-through`` or ``-to``,
  which here are the clock-crossing bounds.
- The views read 4.6 to 26.6 ps less setup slack and 6.3 to 15.0 ps less hold
  slack than sign-off at the output groups, for want of the reconvergence
  credit.
- The slice's LEF keeps its whole-layer obstructions over the pins. The top
  was built with it, and its router reached every slice pin there.
- The GDS is checked for its header and top cell name only.
