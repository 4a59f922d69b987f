Top synthesis, first runs
=========================

The top level was synthesized at the real clocks (``core_clk`` 666.667 ps,
``hclk`` 2.0 ns) on the slow-corner Liberty of LVT, RVT and SLVT, with the
eight slices as black boxes. The first runs had no slice views, so the
synthesis timed the slice ports by its own black-box guesses (outputs at 0.4
of the period, inputs due at 0.6). The later runs read the slice's Liberty
and LEF written by its abstract stage.

Cause and fix
-------------

The first run missed the core clock by 469 ps on a path that only exists in
scan shift, ``scan_en`` through the gate of each scan output. In the flow's
own mode ``scan_en`` is free, so the test ports' functional budgets of 40% of
the period at both ends left 133 ps for a path across the die. The flow mode
now leaves the scan outputs out of timing and bounds ``scan_en``,
``test_mode`` and both raw resets by the 4.0 ns shift period. The sign-off
modes hold ``scan_en`` and ``test_mode`` by case analysis and see none of
these exceptions.

A second cause was ``scan_en`` timed to both clocks. Its ``hclk`` input delay
of 800 ps then met the crossing bound of one core period on its way to the
core registers. It is now timed to ``core_clk`` alone.

With the slice views read, the latest path ran from the synchronized core
reset to the counters of the configuration agent (25 ps short by the
estimate). The script now builds at high effort and adds 5% to the derate
between registers, as room for the scan flops that replace the plain ones
after the floorplan.

Results
-------

The table lists each run that changed a setting. Slack is the synthesis estimate
of the layout (FLOW-040), with ideal clocks.

=====================================  =======  =========  ============================================
Run                                    Cells    Slack      Latest path
=====================================  =======  =========  ============================================
black boxes, first constraints         29,550   -469 ps    ``scan_en`` to ``scan_out[0]``
black boxes, test ports freed          29,461   -74 ps     inside ``u_sequencer``
slice views                            30,955   -25 ps     core reset to ``u_cfg_agent`` counters
slice views, high effort, 5% margin    30,677   -29 ps     slice ``trib_ready`` to ``trib_ready[0]``
same, RTL of 91bfd94, reset bound      31,216   -8 ps      slice ``trib_ready`` to ``trib_ready[0]``
same, slice views for 182.52 um        31,187   -7 ps      slice ``trib_ready`` to ``trib_ready[0]``
same, RTL of f4a9e73                   30,287   -21 ps     inside ``u_xbar``, adder chain
=====================================  =======  =========  ============================================

The last run has 10,504 registers and 885 SLVT cells (2.9% of all cells,
against a limit of 32%). Its latest path leaves the slice at 250 ps, which
holds the slice's own clock tree of about 170 ps. The top's tree delivers the
slice pins that much earlier than its own registers (see the clock tree run),
so this estimate with ideal clocks is pessimistic there.

Not checked
-----------

No equivalence check was run on these netlists. The RTL of the top was still
changing during these runs, so the later rows are not a like-for-like
comparison of settings.
