..
   ============================================================================
   release_3_0.rst : release 3.0, the 1.7 GHz grade
   ============================================================================

==============================
Release 3.0: the 1.7 GHz grade
==============================

1 Scope
=======

Release 3.0 is the compact derivative of release 2.1 closed at a core clock
of 1.7 GHz (588.235 ps), built as a third configuration, ``fast``, in
``build/fast`` (specification, section 18). Its RTL is the derivative's
copy, unchanged: no failing path needed an RTL change. Its limits are the
derivative's with ``core_clk`` at 0.588235 ns and the macros' power scaled
to 3.4 and 1.1333 mW. The locked testbench runs at the new period and is
unchanged. Two settings of the grade differ from release 2.1's:

- the slice's ECO stage repairs the last setup misses on the extracted
  layout to a margin of 5 ps (``slice_routed_setup_margin``)
- the top's placement pads the crossbar's first stage and its select
  logic by 6 sites a side (``top_spread_padding``)

The constraints of both levels now take the core period from the
configuration (``CORE_PERIOD_PS``, 666.667 ps where unset), and the slice's
south and test budgets follow it as half and 40% of the period, to the ps.

2 First build at 1.7 GHz
========================

Both grade levels were first built with release 2.1's settings unchanged,
from synthesis at 588.235 ps. Each level alone:

==========================  ===========================  ==========================
Stage                       Slice, worst setup / hold    Top, worst setup / hold
==========================  ===========================  ==========================
placement (ideal clock)     +1.7 / +3.4 ps               +15.9 / +8.3 ps
clock tree                  -48.2 / +4.7 ps              -4.8 / -34.5 ps
first global route          not reported                  -5.2 / -28.7 ps
final, extracted            -21.7 / +9.8 ps              +15.6 / +1.1 ps
==========================  ===========================  ==========================

The top's figures time the slices through their views, and its hold is
repaired only in the ECO stage after routing. Timed flat
(``make CONFIG=fast flat-timing``), the first build missed setup at SS by
21.7 ps (TNS -441.7 ps) and hold at FF by 1.8 ps (TNS -40.2 ps), in
``func`` and in ``shift``. ``make CONFIG=fast flat-classes`` sorts every
timed end of the flat design into a class by its start and end, and gives
the failing ends and worst slack of each. The table below is the grade's
plan of work, against the released layouts of section 5. Slack in ps,
failing ends in brackets.

==========================  ===============  ==============  =============  ============
Class                       Setup SS, first  Hold FF, first  Setup SS, 3.0  Hold FF, 3.0
==========================  ===============  ==============  =============  ============
tributary inputs            +22.2            -1.8 (35)       +22.4          +1.3
``trib_ready``              +31.4            +68.7           +26.7          +59.5
``cfg_*`` into the slices   +49.6            +66.0           +32.9          +53.9
``rst_n`` into the slices   +66.2            +136.9          +41.4          +137.3
``rd_valid``, ``rd_count``  +151.1           +73.4           +130.2         +82.6
``rd_data``, ``st_*``       +275.7           +10.4           +291.6         +9.5
slice ingress               +7.8             +11.2           +7.8           +11.2
slice read stage            +53.0            +10.8           +53.0          +14.7
slice syndrome stage        -0.5 (16)        +13.2           +5.9           +13.2
slice correction stage      -21.7 (24)       +10.7           +15.5          +10.7
slice frame buffer, other   +4.2             +9.8            +7.4           +11.1
slice overhead generator    +21.1            +11.3           +21.1          +11.3
return hops                 +87.9            +1.1            +49.8          +2.0
crossbar stages             +78.7            +2.2            +60.9          +1.7
line output registers       +88.2            +1.1            +101.6         +4.1
line output to its pins     +18.0            +22.1           +30.3          +15.7
sequencer                   +15.6            +4.5            +43.4          +2.8
configuration agent         +32.5            -0.6 (1)        +17.8          +8.2
register port crossings     +113.9           none            +133.4         none
register port               +642.2           +6.1            +718.1         +1.8
register port to its pins   +620.6           +61.9           +662.6         +64.6
scan (shift)                +2070.6          -1.8 (36)       +2054.6        +1.3
==========================  ===============  ==============  =============  ============

The worst path of each failing class at the start:

- slice correction stage: ``u_frame_buffer.syndrome[16]`` to
  ``u_frame_buffer.st_ecc_corrected[0]`` in slice 2
- slice syndrome stage: ``u_frame_buffer.capture_second[26]`` to
  ``u_frame_buffer.syndrome[22]`` in slice 2
- tributary inputs (hold): ``trib_data[915]`` to slice 7's
  ``u_ingress.input_data[19]``
- configuration agent (hold): ``scan_in[32]`` to
  ``u_cfg_agent.markers[6][6]``, a scan input that the agent's flop takes
  in ``shift`` only

Every boundary group met setup from the first build. The plan had expected
``trib_ready`` at -11.2 ps and ``cfg_*`` at -6.4 ps (release 2.1's slack
less 78.4 ps); measured, they kept +31.4 and +49.6 ps, because the layout
stages repair to the new period. No register copy was needed for either,
and no RTL change was made. The tributary inputs kept +22.2 ps against the
+7.4 ps expected.

The slice's grid was checked at the scaled macro power on the grade's
released slice: static IR drop 0.68% against its 0.8% share (plan 0.70%).

3 Closure
=========

3.1 Slice syndrome and correction stages (finding S3)
------------------------------------------------------

The read stage, which starts at the SRAM's derated 240 ps access, kept
+53.0 ps, within the 328 ps of specification section 18.3. The misses lay
in the two stages after it, both launched from flops behind a clock gate
(``u_syndrome_gate``), whose branch reached them 34 ps after the capture
flops. After the clock tree the repair also met the clock gates' enables
missing by up to 159 ps (``u_ingress.u_active_gate``), took the target for
out of reach and stopped early, at -48.2 ps.

Trials from the first build's floorplan, each through the final stage
(``ports`` is the slice's own worst slack from the tributary inputs and
from ``cfg_*``, at SS):

=======================================================  ============  =============  =====  ====
Trial                                                    Slice setup   Ports trib     cfg    SLVT
=======================================================  ============  =============  =====  ====
release 2.1's settings (first build)                     -21.7         not measured   n/a    9.9%
stronger repair in every stage, higher effort            +14.3         not measured   n/a    20.0%
stronger repair in every stage                           +17.1         +29.2          +19.9  18.4%
stronger repair after the clock tree                     +10.8         +35.1          +42.3  14.6%
setup repair on the extracted layout only (shipped)      +6.0          +50.7          +35.8  10.1%
=======================================================  ============  =============  =====  ====

"Stronger repair" is a higher price of area against period in the layout
tool's setup repair, which then carries on past misses it takes for out of
reach (``tools/layout_hooks.tcl``). It met the period, but it took 15 to
21 ps from the tributary inputs inside the slice: their three hold buffers
per input, needed at the slice's own hold budget, came out larger. With
that slice the top's ECO stage ended at -3.3 ps on the tributary inputs and
the sequencer, and the build stopped. The shipped slice repairs only the
last misses, in its ECO stage on the extracted layout, with the same
extraction as sign-off. It adds no SLVT beyond release 2.1's share.

3.2 Boundary (findings S1 and S2)
---------------------------------

The tributary inputs kept their setup (+22.4 ps flat, section 2), so the
slice clock was not used as a lever, and the ECO stage's 15 ps setup guard
of the slice pin balance was kept. With it the balance took the leaf out in
front of slices 0, 6 and 7 and gave the others BUFx3 to BUFx12f masters,
and every slice's inputs kept 15.8 ps or more of setup at SS after the
balance (``eco_balance.txt``). Flat FF hold at the tributary inputs, -1.8 ps
in the first build, is +1.3 ps in the release.

3.3 The budget reference
------------------------

Timed flat on the released layouts, the mean clock arrival of every
register is 4.2 ps earlier at FF (298.0 against 302.2 ps) and 4.7 ps
earlier at SS (421.0 against 425.7 ps) than that of the top's own 8,444
registers, because the slices' 21,608 flops come earlier. Flat timing
counts the port budgets from the first, the ECO stage from the second.

Sign-off counts them from the second too. Its top level reads the slices
as blocks and leaves them out of the mean, like the ECO stage: in the clean
run of section 5 its reference register is
``u_sequencer.shadow_map[7][3]``, whose clock arrives at 425.7 ps at SS and
303.6 ps at FF in flat timing, the top's own mean. Release 2.1's record
said otherwise (its section 10); that was not measured then. The ECO stage
and sign-off therefore agree, and the stage was not changed: a reference
from every register would make it disagree with sign-off by the 4 ps
above. The difference that the stage's boundary margin covers is the one
against flat timing, the project's own check, and the margin stays at
5 ps more through the slices' views.

3.4 The top's repair
--------------------

A trial gave the top's placement, clock tree and routing stages the
stronger repair of section 3.1. At the first global route it had -0.6 ps
of setup against -23.9 ps, but flat hold then failed at FF by 4.6 ps in
``func`` and 7.7 ps in ``shift`` (TNS -1,378.6 ps), so it is not used.

3.5 The south region (third attempt at the routing aims)
--------------------------------------------------------

Release 2.1's routed picture shows the east third of the south region
nearly empty, while the crossbar is drawn to the line pins in the middle
third. Its first stage (1,280 registers, 466.6 um2) and the select logic in
front of it (4,957 cells, 665.6 um2) were padded in placement
(``flow/top/spread.tcl``), so that they take more room and spread east and
west. Trials with ``flow/trials/spread_trial.sh`` at the grade's period, on
the grade's slice, measured at the first global route
(``flow/trials/xbar_measure.sh``):

=====================================  ==========  ========  ===========  ===========  ==========
Padding, sites a side                  Edges over  Crossing  Setup (GR)   Hold (GR)    Flop skew
=====================================  ==========  ========  ===========  ===========  ==========
none                                   4,058       1,465     -23.9        -30.2        12.5 ps
6, first stage, select, repeater 2     2,501       1,492     -33.1        -44.2        12.1 ps
6, first stage and select (shipped)    2,155       1,468     -15.3        -24.7        11.9 ps
10, first stage and select             2,230       1,433     -63.1        -44.0        9.3 ps
aim                                    1,543       900
=====================================  ==========  ========  ===========  ===========  ==========

Padding the second return repeater pulled it out of its band and broke the
return hops (``return_first`` to ``return_data``, -24.0 ps), and 10 sites
broke the crossbar's own paths (``u_xbar.word_total``, -63.1 ps). The
shipped padding halved the overflow and kept timing: flat setup +5.9 ps and
FF hold +1.3 ps, against +3.0 and +1.2 ps without it. Padding spreads the
crossbar in both directions and moves no cell to its own side of the
centre, so the crossing stayed at about 1,470 nets. With this third
attempt both aims stay missed and listed (section 8).

4 Testbench at 1.7 GHz
======================

Before any layout work the locked bench ran at 588.235 ps on the released
derivative RTL, ``signoff run --only design,bench`` on both grade
configurations, each with its own ``--out``: 15 of 15 items at the slice
and 16 of 16 at the top passed, and the workload run measured
1,088.2 Gb/s over eight slices, 136.0 Gb/s a slice, with a return latency
of 11 cycles and spread 0.

The project's own runs at 588.235 ps (``make CONFIG=fast bench-own``): 17
of 20 passed. The three others fail on coverage checks that assume three
core cycles to an ``hclk`` cycle, 3.4 at 1.7 GHz, while the design's
outcome in every case is judged correct. Each is listed with its cause,
file and line in ``tb/pending``:

=============================  ==============================================================
Run                            Cause
=============================  ==============================================================
``switch_reset_hclk_fall_a``   its window in core edges no longer spans the crossing, which lies
                               at edge -62 in place of -54
``status_cross``               three core-cycle shifts reach 1.764 of the 2.0 ns hclk cycle,
                               so two phase bins stay empty; no plusarg reaches them
``inject_broadcast_prompt``    the uncut request across both ends needs a phase that the
                               first seed's case at gap 2 no longer meets
=============================  ==============================================================

``tests/bench/runs_fast.txt`` adds two runs that cover the first and third
crossings at the grade (``+from=-66 +to=-49`` and ``+seed=9``); both pass.
The three misses stay in the list. Under ``CONFIG=fast`` the runner checks
that each fails with its listed reason (``tests/bench/misses_fast.txt``),
and a listed miss that passes fails the run (``bench-own-bad``). The 46
metastability runs passed at the grade.

5 Clean sign-off run
====================

A fresh clone of commit ``ac9f2f2``, with ``build/`` linked to an empty
folder, ran ``make signoff-fast THREADS=8 SIGNOFF_JOBS=8`` with an empty
``HOME``: both grade levels from synthesis to GDS, ``signoff run --record``
on the slice and then the top, and every project check, in 61 min 55 s.
Both sign-offs passed, and so did every project check. Its layouts are
equal to those of the session's build from which the figures of sections 2
and 3 were read (final DEFs ``f6a1348ffba2ff7a`` for the slice and
``d1fc734552a3746e`` for the top, first 16 digits of SHA-256).

The sign-off command's verdicts (report excerpts):

.. code-block:: text

   SIGNOFF PASS ofb_slice_fast: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   figures: ... synth_cells=7654 die_area_um2=12768 cell_area_um2=1818.1
     wire_length_um=1.4984e+05 power_mw=51.549 period_ns=0.58823
     setup_slack_ns=0.014355 hold_slack_ns=0.010483
   SIGNOFF PASS ofb_top_fast: 30 passed; not applicable: frozen, antenna,
     rebuilt, record
   figures: ... synth_cells=26115 die_area_um2=1.4045e+05 cell_area_um2=6003.5
     wire_length_um=6.0742e+05 power_mw=455.31 period_ns=0.58823
     setup_slack_ns=0.021793 hold_slack_ns=0.001736
   PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20)
   PASS  faults       1 of 1 items passed

The project's checks, in the same build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``targets-slice``, ``targets-top``
     - 25 of 25 and 100 of 100; starting utilization 62.0%
   * - ``outline``
     - SLVT 10.1% (slice) and 23.4% (top) of standard cells, limit 32%
   * - ``flat-timing``
     - func SS setup +5.9 ps, hold +12.9 ps; FF hold +1.3 ps; shift SS
       setup +2054.6 ps, FF hold +1.3 ps
   * - ``clock-check``
     - ``core_clk`` insertion 473.2 ps (SS), 330.6 ps (FF); skew 50.2 ps
       over the design, 23.2 ps in a slice, 17.4 ps at the top (SS)
   * - ``scan-flush``, ``reset-x-check``
     - all 4 chains of the slice (1,348 bits each) and all 40 of the top
       (2,416 bits each) flushed; every control output known after reset
   * - ``views``, ``views-check``, ``views-check-bad``
     - the views of both levels agree with sign-off timing at every port
       group (0 failures); each planted bad view fails
   * - ``floorplan-figures``
     - 34 hold buffers, 22 needed, 11 passing without them by up to 2 ps, 1
       by more (listed in ``release_3_0_hold_buffers.txt`` beside this
       record)
   * - ``formal-mutant``, ``formal-mutant-odd``, ``formal-slice-inputs``
     - proved
   * - ``bench-own``, ``bench-own-bad``
     - 19 of 22 runs passed at 588.235 ps and the 3 listed misses failed as
       listed; the runner fails on failing runs and on a listed miss that
       passes
   * - ``meta-model-check``, ``bench-meta``, ``bench-meta-bad``
     - the model check passes its four good cases and fails its three bad
       ones; 46 of 46 runs; the run with no late change fails

The rows that ``--record`` wrote are committed in ``signoff.csv``.

6 Release bars
==============

In the clean run's clone, on its layouts (nothing rebuilt), at commit
``ac9f2f2``, one level after the other, each with its own ``--out``. The
slice's run shared the machine with the last project checks of section 5,
and the top's with the landing check and the rebuild checks of section 7:

.. code-block:: text

   signoff run signoff/ofb_slice_fast.toml -j 4 --release
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ofb_slice_fast: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults                                    (959 s)
   signoff run signoff/ofb_top_fast.toml -j 8 --release
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ofb_top_fast: 31 passed; not applicable: frozen, antenna,
     rebuilt                                                    (2,335 s)

7 Releases 1.2 and 2.1 rebuilt
==============================

The landing check of commit ``efb82a9`` (landing check record, section 6)
built release 1.2's slice, top and edited top with
``flow/config/release.tcl`` and release 2.1's slice and top with
``flow/config/compact.tcl``, from synthesis, in a fresh clone. Every final
DEF and netlist equals its record (first 16 digits of SHA-256):

=====================================  ================  ================
File                                   Record            ``efb82a9``
=====================================  ================  ================
``build/slice/final.def``              290880debb84d798  290880debb84d798
``build/slice/final.v``                260cecbf3a129a43  260cecbf3a129a43
``build/top/final.def``                bb8af8ccbb84ab73  bb8af8ccbb84ab73
``build/top/final.v``                  1dff4e256a481910  1dff4e256a481910
``build/top_eco/final.def``            b3a89d6f8c03ed7e  b3a89d6f8c03ed7e
``build/top_eco/final.v``              33c1e10b80fad8dd  33c1e10b80fad8dd
``build/compact/slice/final.def``      5b076eb73a23a730  5b076eb73a23a730
``build/compact/slice/final.v``        4af3bf2e4a55355c  4af3bf2e4a55355c
``build/compact/top/final.def``        807e307664cd451c  807e307664cd451c
``build/compact/top/final.v``          d7a47509b0c41d05  d7a47509b0c41d05
=====================================  ================  ================

The grade's layouts in the same run equal the clean run's
(``f6a1348ffba2ff7a`` and ``d1fc734552a3746e``).

In the same clone, ``signoff run --only lock,design,bench`` on
``ofb_slice`` and ``ofb_top_eco`` (release 1.2) and on
``ofb_slice_compact`` and ``ofb_top_compact`` (release 2.1), each with its
own ``--out``, gave SIGNOFF PARTIAL with all three checks passing at each
level (90, 109, 92 and 89 s): the lock, the design and the locked bench at
666.667 ps on each release's RTL.

8 Release 2.1 and release 3.0
=============================

Release 2.1's figures are those of its record (sections 6, 7 and 9),
release 3.0's those of sections 5 to 7 above and of the landing check.
Slack in ps. Dynamic power is expected to rise with the clock, by 13.3%.

==============================================  ==========================  ==========================
Figure                                          Release 2.1 (1.5 GHz)       Release 3.0 (1.7 GHz)
==============================================  ==========================  ==========================
slice setup, hold (sign-off)                    +58.0, +9.6                 +14.4, +10.5
top setup, hold (sign-off)                      +55.8, +1.2                 +21.8, +1.7
flat setup SS, hold FF (func, shift)            +49.8, +0.7, +0.7           +5.9, +1.3, +1.3
SLVT share, slice and top                       14.9%, 9.1%                 10.1%, 23.4%
cells at synthesis, slice and top               7,654, 26,402               7,654, 26,115
placed cells, top                               not recorded                33,694
cell area, slice and top                        not recorded, 5,825.2 um2   1,818.1, 6,003.5 um2
wire length, top                                565,365 um                  607,419 um
hold buffers in the top                         317 (308 needed)            34 (22 needed)
  tributary inputs                              292 (292)                   0
  read return into repeater 1                   5 (0)                       0
  return repeaters and crossbar                 10 (9)                      20 (12)
  scan                                          10 (7)                      14 (10)
passing without by over 2 ps                    5                           1
clock power, workload, top                      9.69 mW                     11.26 mW (+16.2%)
total power, workload, top                      398.74 mW                   455.31 mW (+14.2%)
static IR drop, slice and top                   0.62%, 1.25%                0.68%, 1.51%
insertion SS, FF (flat)                         475.9, 340.9 ps             473.2, 330.6 ps
skew over the design, in a slice, top (SS)      48.1, 26.5, 22.5 ps         50.2, 23.2, 17.4 ps
first global route, edges over the reserve      3,434                       2,155
nets across the centre cut, M2/M4/M6, all       520/584/363, 1,467          515/585/368, 1,468
sign-off time, slice and top (bars)             580 s, 2,165 s              959 s, 2,335 s, shared
landing check (no other job)                    876 s (14 min 36 s)         840 s (14 min 0 s)
==============================================  ==========================  ==========================

Total power rose by 14.2%, near the 13.3% of the clock. Clock power rose by
16.2%, 2.5% more than the clock. The clock power of a top without the
padding was not measured at the grade. The padding spreads the crossbar's
1,280 first-stage registers over a wider area, which lengthens the wires of
their clock leaves, and is the likely cause. The tributary inputs need no
hold buffer at the top in this build, and flat FF hold there is +1.3 ps.
Their hold buffers inside the grade's slice are larger than release 2.1's
(section 3.1), and the balance gave different slices their leaves
(section 3.2); how much each contributes was not measured. The top's SLVT
share rose from 9.1% to 23.4%, within the 32% limit, as its repair met the
shorter period.

9 Still listed
==============

- Three own bench runs miss at 1.7 GHz on the bench's assumption of three
  core cycles to an ``hclk`` cycle (section 4, ``tb/pending``). Two of the
  crossings are covered by added runs; ``status_cross``'s last two phase
  bins are reached by no run, since no plusarg moves the action by a
  fourth core cycle.
- The top's first global route has 2,155 edges over the router's reserve
  (aim 1,543) and 1,468 nets across the centre cut (aim 900). Regions of
  the crossbar's sides (release 2.1) and padding of its first stage
  (section 3.5) are the three attempts; the crossing is set by the
  crossbar's by-half structure, which no placement setting changes, and
  the remaining overflow follows that cut.
- One hold buffer, ``hold14787`` on a scan path, would leave its path
  passing by 4.1 ps at FF without it (``release_3_0_hold_buffers.txt``).
- Sign-off hold of the top is +1.7 ps, flat FF hold +1.3 ps and flat setup
  +5.9 ps, all met but thin.
- The ECO stage's budget reference is the top's registers, as sign-off's;
  flat timing counts from every register, 4.2 ps earlier at FF (section
  3.3).
- The first build's path readings come from ``make CONFIG=fast
  flat-classes`` in the session's build at commit ``65273ed``'s scripts;
  the slice trials of section 3.1 and the top trial of section 3.4 ran
  from session scripts on copies of the build (``flow/slice`` stages with
  trial settings), and the padding trials from
  ``flow/trials/spread_trial.sh``.
