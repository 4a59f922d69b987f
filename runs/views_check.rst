Hand-off views and their check
==============================

The hand-off views of ``ofb_slice`` and ``ofb_top`` were written by ``make
views`` from the finished layouts in ``build/slice`` and ``build/top``, and
read back by ``make views-check``, with the scripts of commit 1246e8e. Every
figure below comes from that run unless its paragraph names another. The
layouts were read as they stood and were not rebuilt. The table lists their
files by the first 16 digits of their SHA-256.

=============================  ================
File                           SHA-256 (prefix)
=============================  ================
build/top/final.odb            4beb0149fa8215e4
build/top/final.spef           a837562300cd3767
build/top/final.v              4cde7a78c7e19081
build/slice/final.odb          9d6a0dda1b5f7ed4
build/slice/final.spef         3838889a34c0af33
build/slice/final.v            260cecbf3a129a43
build/slice/ofb_slice_ss.lib   db1cebb65d420c1c
=============================  ================

Loading
-------

Each view was loaded in a timing session of its own: the LEF with the kit's
LEFs, the netlist linked with the LEFs and the slow Liberty, each mode's SDC
into that netlist, and each corner's SPEF into the netlist at that corner.
Every check passed. Some lines from the report:

.. code-block:: text

   PASS  ofb_top: LEF of 1881 signal pins equals the linked netlist's ports, supply pins VDD (POWER, 47 shapes), VSS (GROUND, 48 shapes), obstructions on 15 layers
   PASS  ofb_top: netlist links, 292502 instances of 226 masters, 10505 scan flops
   PASS  build/views/ofb_top/ofb_top_func.sdc: 5656 commands, no source, variable or environment entry
   PASS  build/views/ofb_top/ofb_top_func.sdc: reads into the netlist without a warning, clocks core_clk 666.667 ps, hclk 2000 ps
   PASS  build/views/ofb_top/ofb_top_ss.spef: every loaded driver annotated, 0 partial, 4 drivers without a load have no wire
   PASS  ofb_top: Liberty corners are distinct, core_clk insertion SS 429.2 ps, TT 346.3 ps, FF 305.0 ps

The drivers without a load are unused carry outputs (``CON``) of adder cells,
236 in the slice and 4 in the top. Their nets have no wire and no SPEF entry,
so they are listed in the session log and do not fail the check.

Timing view against flat timing
-------------------------------

The top's slow Liberty was instantiated once in a wrapper whose ports carry
the locked functional budgets, drivers and loads of ``ofb_top``, and each
port's setup slack was set against flat timing of the same layout at SS. The
budgets count from the mean clock arrival at the registers, which a timing
view cannot hold, so the wrapper's delays are moved by the latency of the
reference pin that the flat session used (the latency column). The tolerance
is 10 ps at every port and at each group's worst path. That is half of the
20 ps setup uncertainty that every path already carries, and it covers the
model's table interpolation and the pin capacitance that stands in for each
port's routed net. The table gives the run's figures in ps.

==============  ========  ======  =======  =======  =======  =====  =====  ===============  =====  ======================
Group           Clock     Budget  Latency  View     Flat     Diff   Ports  Worst port       Diff   Verdict
==============  ========  ======  =======  =======  =======  =====  =====  ===============  =====  ======================
trib_in         core_clk  270.0   415.6    48.00    47.72    0.28   1048   trib_data[197]   -0.55  agree
ahb_in          hclk      1000.0  116.5    664.33   663.91   0.42   49     hwdata[28]       -1.66  agree
scan_core_in    core_clk  266.7   415.6    138.94   141.65   -2.71  7      scan_in[32]      -2.71  agree
scan_hclk_in    hclk      800.0   116.5    1054.73  1057.33  -2.60  1      scan_in[39]      -2.60  agree
trib_out        core_clk  270.0   358.6    42.11    29.79    12.32  8      trib_ready[7]    16.02  not judged
line_out        core_clk  330.0   358.6    30.95    25.33    5.62   646    line_data[68]    5.87   not judged
ahb_out         hclk      1000.0  97.3     608.14   596.55   11.59  34     hresp            11.59  not judged
scan_core_out   core_clk  266.7   n/a      no path  no path  n/a    0      n/a              n/a    agree
scan_hclk_out   hclk      800.0   n/a      no path  no path  n/a    0      n/a              n/a    agree
==============  ========  ======  =======  =======  =======  =====  =====  ===============  =====  ======================

Ports that neither session times (``scan_in[0]`` to ``scan_in[31]``, false
in func, and the unread AHB inputs) are counted out of both alike.

Cause and fix of the first runs
-------------------------------

With ideal clocks in the wrapper the view read ``trib_in`` at -329.14 ps
against 47.72 ps flat. The reader moves the clock pin of a block with
clock-tree arcs back by the insertion (-369.96 ps here), and the view's setup
arcs already hold that insertion. The wrapper now propagates its clocks, and
the view must be used the same way at the next level.

With propagated clocks but the clock ports undriven, the view read 6.9 to
10.7 ps below flat at every input group, and ``scan_hclk_in`` missed the
tolerance. Flat timing drives the clock ports with the locked driver
(BUFx4_ASAP7_75t_L) as well, which adds 3.5 to 5.2 ps to the capture clock
and gives it the driver's slew, on which the setup arcs depend. The wrapper now drives its clock ports with the driver
that the port budgets lock for them. The table compares the two runs at the
worst path of each input group, in ps.

==============  ===============  ===============
Group           Undriven clocks  Driven clocks
==============  ===============  ===============
trib_in         -6.90            0.28
ahb_in          -7.72            0.42
scan_core_in    -9.89            -2.71
scan_hclk_in    -10.73 (miss)    -2.60
==============  ===============  ===============

Failing runs
------------

``make views-check-bad`` copies the views with the setup arc of
``trib_data[1008]`` in the top's slow Liberty halved, and fails unless the
check fails on ``trib_in``. It did:

.. code-block:: text

   trib_in        core_clk    270.0    415.6      5.66     47.72  -42.06   1048 trib_data[1008]     -42.06  MISS
   failure: trib_in: view and flat slack differ by -42.06 ps at trib_data[1008], -42.06 ps at the worst path, beyond 10 ps
   views_check: FAIL, 1 failures

The same arc scaled by 1.25 makes the view optimistic at a port that is not
the worst of its group. The group's worst path moved by 0.49 ps only, and the
port comparison failed it at +21.44 ps. A view folder without
``ofb_top_tt.spef`` failed on the missing file, a slice SDC with a ``source``
line failed the stand-alone reading, and a top SDC whose reference pin names
no register failed in its session. These three runs were made by hand on
copies under ``build/h_views``.

Time and memory
---------------

The runs were made on 4 threads with other jobs on the machine. The memory
column gives the largest single session.

=======================================  ========  ============
Command                                  Wall (s)  Memory (GiB)
=======================================  ========  ============
make views (from nothing)                22.9      0.69
make views-check                         17.5      1.06
make views views-check (from nothing)    41.0      1.04
make views (nothing changed)             1.1       0.01
=======================================  ========  ============

Weaknesses and what was not checked
-----------------------------------

- Output groups are reported and not judged. There the view reads up to
  16.0 ps more slack than flat timing (``trib_ready[7]``), so it is
  optimistic. Its clock-to-output arrivals are 22.8 to 33.6 ps earlier than
  the flat launch paths, of which the flat reconvergence credit (11.2 to
  26.0 ps) takes back a part. At ``hresp`` the shortfall (22.8 ps) is close
  to the spread of early and late clock arrival at its launching register
  (96.0 to 114.7 ps), which suggests that the arc is built on the early
  clock. At ``trib_ready[0]``, launched inside a slice, it is 33.6 ps against
  a spread of 56.5 ps. The cause was not proven.
- The wrapper's delays take the reference-pin latency from the flat session,
  so the comparison tests the arcs and not that latency. A user of the view
  must add the latency by hand.
- The top's SDC is written from the top alone, where the slices are blocks
  and do not count in the mean clock arrival. Its ``core_clk`` reference pin
  (``u_xbar.first_data[1][3][85]$_DFF_P_/CLK``) arrives 437.4 ps late in flat
  timing, against 415.6 ps for the flat session's own reference, so the
  written budgets on ``core_clk`` lie 21.8 ps later than flat sign-off places
  them. On ``hclk`` the two differ by 0.6 ps.
- Only setup at SS in func is compared. The TT and FF views, hold arcs and
  the shift mode were not compared with flat timing. The top's views are
  written in func, and the slice's views are the slice's own, written with
  ``scan_en`` and ``test_mode`` free.
- The three SPEF files of a level are one extraction, since the kit has one
  set of extraction rules, so no corner differs in its parasitics.
- The timing view leaves out path exceptions with ``-through`` or ``-to``,
  which here are the clock-crossing bounds, so the view may be tighter than
  flat timing across the crossings.
- Each LEF's obstruction covers every occupied layer whole, the supply pin
  layer included (M9 at the top, M5 and M6 at the slice). No router was run
  against the top's LEF.
- The GDS is checked for its header and top cell name only.
