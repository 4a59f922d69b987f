..
   ============================================================================
   release_2_1.rst : release 2.1, the compact top recovered
   ============================================================================

=========================================
Release 2.1: the compact top recovered
=========================================

1 Scope
=======

Release 2.1 is the compact derivative of release 2.0 with its top rebuilt
by the same scripts and four changed settings of its outline
(``flow/config/compact.tcl``): the ECO stage balances each slice's clock
pin between its input and output hold (``top_slice_balance``), repairs
hold to 1.0 ps on the top's own paths and 6.0 ps through the slices' views
and from the scan inputs (``top_hold_margins``), and times the hold of the
slices' scan inputs (``top_scan_in_hold``), and the registers on the
slices' clock branches close each top scan chain (``top_scan_branch_last``).
A fifth setting, regions for the crossbar's sides (``top_xbar_band``), was
tried and is left off. The function, ports, pins, outline, clocks, modes,
layers, targets and sign-off limits are those of release 2.0, and the
derivative's slice came out equal to release 2.0's. Release 1.2 builds as
before (section 8), and release 2.0 is rebuilt at ``58d713a``.

2 Crossbar regions (finding D1)
===============================

``flow/top/xbar_regions.tcl`` (setting ``top_xbar_band``) holds each
side's first stage in a region beside the centre line of the south region:
the 640 registers of ``u_xbar.first_data[lane][side]``, found by name, and
the cells in front of their inputs that feed only that side, found by a
walk back to registers and ports (2,432 cells a side; 104 that both sides
share stay free). Each side's cells take 559.9 um2, so a band of 19.98 um
of rows at a density of 0.6 gives regions 46.71 um wide, x = 218.268 to
264.978 um and 264.978 to 311.688 um. The band lies between the line output
registers (up to y = 17 um) and the repeater bands under the slices (from
y = 37 um).

``flow/trials/xbar_band_trial.sh`` builds the top to its routing stage with
a given band in a folder of its own, and ``flow/trials/xbar_measure.sh``
reads its first global route on the same cut as release 2.0's record,
section 3 (x = 265 um, y = 0 to 50.1 um, nets counted on each of M2, M4 and
M6). Every run below is on the released slice with the by-half crossbar,
and the rows without "scan order" stitch the top's scan chains by location
as release 2.0 does. The band runs were made in the session at the scripts
of commit ``718abda`` before the scan order was added; the last row is the
shipped top.

=====================================  ===========  ==================  ==========================
Placement                              Edges over   Tightest area       Nets across, M2/M4/M6, all
=====================================  ===========  ==================  ==========================
no regions (release 2.0)               3,533        106%                550/591/356, 1,497
band 17.0 to 37.0 um, density 0.6      1,907        111% (310.1, 31.9)  387/558/338, 1,283
band 17.0 to 37.0 um, density 0.45     2,386        113% (324.9, 35.3)  426/530/308, 1,264
band 17.0 to 37.0 um, density 0.7      2,708        114% (303.2, 33.1)  388/576/347, 1,311
band 12.0 to 40.0 um, density 0.6      14,451       132%                stopped in detailed routing
band 12.0 to 40.0 um, density 0.45     14,680       132%                stopped in detailed routing
band 14.0 to 37.0 um, density 0.6      11,537       130%                1,666 violations left
band 17.0 to 37.0 um, 0.6, scan order  2,234        112% (308.9, 25.1)  not measured
no regions, scan order (shipped)       3,434        105% (241.7, 23.9)  520/584/363, 1,467
=====================================  ===========  ==================  ==========================

The regions at 0.6 cut the overflow by 46% and the crossing by 214 nets,
but reached neither aim (900 nets, 1,543 edges). The tightest areas are the
regions' own east edges: each side's 1,024 source bits enter its region
through a band 20 um tall, whose horizontal tracks (about 1,240 on M2, M4
and M6, 930 after the reserve) they nearly fill on their own. Taller bands
ran into the repeater bands (12 to 40 um) or onto the line output
registers (14 um), and routed far worse.

The regions also changed the clock tree. The tree stage's own report of
the top's flops (``cts_core_clk.txt``, estimated wires) gave these spreads,
each run built to the tree with ``flow/trials/settings_trial.sh``:

=============================================  =============  ==========
Placement                                      Flop spread    Mean
=============================================  =============  ==========
no regions, scan by location (release 2.0)     13.6 ps        477.8 ps
no regions, scan order of section 3            12.6 ps        477.1 ps
regions, scan by location                      25.1 ps        457.8 ps
regions, scan order of section 3               59.9 ps        438.1 ps
=============================================  =============  ==========

With both, the routed top spread its flops over 68.4 ps at SS in flat
timing, over the 60 ps partition limit, and every hold trial on that
placement failed flat hold (section 3). Removing the regions before the
tree (a session change of the tree script, not kept) still gave 54.8 ps,
so it is the placement that the regions give, not their fence, that the
tree builder handles badly. The derivative ships without regions
(``top_xbar_band`` empty). Its first global route has 3,434 edges over the
reserve and 1,467 nets across the cut, both listed in section 10.

3 Hold buffers at their cause
=============================

3.1 Cause
---------

Release 2.0's 1,237 hold buffers, by interface and by whether flat timing
needs them (``hold_needed.txt`` of its clean run):

=============  ======  ======  ======================  ======================
Interface      All     Needed  Pass without, to 2 ps   Pass without, over 2 ps
=============  ======  ======  ======================  ======================
tributary      866     436     265                     165
return pipe    279     129     110                     40
scan           92      75      11                      6
=============  ======  ======  ======================  ======================

Three causes were read from the paths of release 2.0's routed top, in
layout tool sessions on its final database and SPEF (session scripts, not
kept):

- Tributary inputs. Each slice's clock pin hangs on a leaf behind its
  branch buffer, and each branch buffer hangs on a tree net shared by
  several slices, whose driver stood 104 um from slice 0's. The slices' flops therefore
  came up to 14 ps after the top's at the fast corner, and the inputs
  needed up to 9.4 ps of delay, while the same slices' read return kept
  15.6 to 33.4 ps of hold. Resizing the leaf moves a pin by -4.4 to
  +18.0 ps, and taking it out by about -17 ps.
- Margins. The ECO stage kept 4 ps on every path, for the views' optimism
  at the slices' pins. Paths between the top's own registers, which that
  stage reads with the sign-off's extraction, got the same 4 ps, so 150 of
  the return pipe's 279 buffers were not needed in flat timing.
- Scan hops. Of the 75 needed scan buffers, 59 sat on hops from a register
  on a slice's branch to one on the register tree, 11 on the reverse and 5
  between tree registers. The branch registers came earlier than their
  tree neighbours, and the chains, stitched by location, passed between
  the two many times.

One fact limited every fix at the slices' pins. The port budgets count
from the register whose clock arrival is nearest the mean of all
registers. The ECO stage times the slices through their views, so its
mean is that of the top's 8,444 registers alone; flat timing and sign-off
count the slices' 21,560 flops too, and their reference lies among them
(on one trial build, ``g_slice[2].u_slice/u_ingress.block_data[0]``, at
274.4 ps at the fast corner). Since the slices hold about three quarters
of the registers, moving their clock earlier moves the flat reference
earlier too, by that share of the move if every slice moves alike. It
therefore gains the tributary inputs less in sign-off than in the ECO
stage, and costs the inputs that the top's registers catch.

3.2 Fixes
---------

- Margins split (``top_hold_margins`` 1.0 and 5.0): 1.0 ps on every path,
  and 5.0 ps more as hold uncertainty on the slices' clock pins, on the
  registers that the slices' outputs reach and on those that the scan
  inputs reach.
- Slice pins balanced (``top_slice_balance`` leaf, ``slice_balance.tcl``):
  on the extracted layout, before hold repair, each pin's leaf takes the
  master, or comes out, that evens the worst input and output hold slack
  of its slice at the fast corner, as long as the inputs keep 15 ps of
  setup at the slow corner. A second way (``chain``) hangs the pin on a
  delay chain of two buffers from the branch buffer's input net.
- Scan order (``top_scan_branch_last``): the branch registers close each
  top chain, so each chain passes from the tree to a branch once.
- Slices' scan inputs (``top_scan_in_hold``): the flow's constraints take
  ``scan_in[0]`` to ``scan_in[31]`` out of functional timing, so no stage
  repaired their hold, which sign-off's shift mode times. The trial
  placements with the scan order missed it by 6.4 ps in flat timing; the
  ECO stage now times it.

3.3 Trials
----------

``flow/trials/hold_trials.sh`` builds the top once for each candidate,
from the same synthesis, floorplan, placement (with the scan order),
tree and routing, through the ECO stage and the final stage, side by side
in folders of their own, and times each flat (``make flat-timing
clock-check``), counts its hold buffers and reads its clock power at TT
and its read return's hold at FF (``clock_measure.tcl``). The table is its
``build/compact/trials/hold_summary.txt`` at the scripts of ``3259cc4``.
Slack, insertion and skew in ps, clock power in mW at the timer's default
activity.

=======  ========  =======  ============  ========  =======  =======  ========  =========  =====  =====  ==========
Trial    Balance   Margins  Hold buffers  Setup SS  Hold FF  Hold SS  Shift FF  Insertion  Skew   Clock  Return FF
=======  ========  =======  ============  ========  =======  =======  ========  =========  =====  =====  ==========
margin4  none      4 / 4    1,099         +42.5     +4.0     +17.7    +4.0      497.3      59.6   23.71  +11.3
split    none      1 / 4    1,029         +43.2     +1.2     +15.8    +1.2      497.3      59.6   23.71  +11.3
leaf     leaf      1 / 4    218           +49.8     -1.3     +15.8    -1.3      475.9      48.1   23.53  +4.7
chain    chain     1 / 4    536           +49.8     -4.9     +15.8     -4.9     498.2      50.2   23.77  +4.2
leaf5    leaf      1 / 6    317           +49.8     +0.7     +15.8    +0.7      475.9      48.1   23.53  +6.1
=======  ========  =======  ============  ========  =======  =======  ========  =========  =====  =====  ==========

Margins are those of the top's own paths and of the slices' boundary.

- Margins. Splitting them saved 70 buffers and spent 2.8 ps of flat hold.
  Without a balance the tributary inputs still need their buffers.
- Leaf balance. Six slices lost their leaf and two took a smaller one, the
  slices' flops came 3 to 17 ps earlier, and the buffers fell to 218, but
  with a boundary margin of 4 ps flat hold missed by 1.3 ps at slice 1's
  tributary inputs, whose budget flat timing counts from an earlier
  reference than the ECO stage (section 3.1). With 6 ps it passed at
  +0.7 ps with 317 buffers.
- Chain. The pin on a chain of two buffers from the branch buffer's input
  net, the head at that net's driver, was the most flexible, but the new
  heads loaded nets shared by several slices, so each slice's choice moved
  the others, and flat hold missed by 4.9 ps.

The derivative ships leaf5. Every trial kept setup, insertion and skew
within their limits; leaf5 gained 7.3 ps of flat setup on margin4, and its
read return keeps 6.1 ps of hold at FF against 11.3 ps.

Two earlier rounds of the same trials are kept as measured, since they led
here. On the placement with the crossbar regions and the scan order, every
trial failed flat hold (margin4: 2,206 buffers, -14.4 ps; leaf: 1,031,
-2.0 ps; chain: 1,571, +1.1 ps at FF but -3.3 ps in shift), since that
placement's tree spread the top's flops over 68.4 ps (section 2). On the
shipped placement before the slices' scan inputs were timed, margin4 and
split failed sign-off's shift mode in flat timing by 6.4 ps at
``scan_in[2]``, which led to ``top_scan_in_hold``.

4 Landing check
===============

The landing check now routes every level of both configurations through
detailed routing, with the derivative top's hold ECO, the equivalence of
each last netlist and the gate on each routed level, and runs its recipes
side by side (``make -j6 ci``). On a fresh clone of ``3259cc4`` with an
empty ``HOME`` and no other job on the machine, ``bash .ci/run`` gave CI
PASS in 876 s (14 min 36 s), against 2,137 s (35 min 37 s) at ``07615d4``.
The recipe times and both critical paths are in the landing check record,
section 4. At ``4b3ab8f``, after the check script fixes of section 6, it
gave CI PASS in 908 s (15 min 8 s) in the same way.

5 README
========

The README is cut to 127 lines: the design, a small picture of the
released derivative, one table of the targets with the figures of release
1.2 and release 2.1 and the check and run of each, what is signed off and
what is open, the build and test commands and the tools. The release
history moved to the release notes in ``doc/``, one section for each
release from 1.0 to 2.1 with its commit, changes, figures and rebuild.

6 Clean sign-off run
====================

A fresh clone of commit ``3259cc4``, with ``build/`` linked to an empty
folder, ran ``make signoff-compact THREADS=8 SIGNOFF_JOBS=8``: both
derivative levels from synthesis to GDS, ``signoff run --record`` on the
slice and then the top, and the project's checks. Both sign-offs passed,
and the project checks of the third recipe line passed, in 55 min. The
fourth line stopped at ``views-check``: its SPEF session of the top asked
the timer for the net of an adder's unconnected carry output, which the layout tool
returns as ``NULL``, and stopped. ``1380100`` counts such a driver as one
with no load. ``floorplan-figures`` then stopped on a hold buffer of a
slice's scan input (``hold10940``), which only shift mode times;
``9cc6a61`` files buffers in both modes and judges such a buffer on its
shift path. The remaining recipes ran in the same build at those
commits, with nothing rebuilt. The derivative's slice came out equal to
release 2.0's (final DEF ``5b076eb73a23a730``, netlist
``4af3bf2e4a55355c``), and the top equal to the leaf5 trial of section 3.3
(final DEF ``807e307664cd451c``, netlist ``d7a47509b0c41d05``).

The sign-off command's verdicts (report excerpts):

.. code-block:: text

   SIGNOFF PASS ofb_slice_compact: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   SIGNOFF PASS ofb_top_compact: 30 passed; not applicable: frozen, antenna,
     rebuilt, record
   figures: ... synth_cells=26402 die_area_um2=140450 cell_area_um2=5825.2
     wire_length_um=565365 power_mw=398.74 clock_power_mw=9.689
     setup_slack_ns=0.055817 hold_slack_ns=0.001167 ir_drop_pct=1.2506
   PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20)
   PASS  faults       1 of 1 items passed

The project's checks, in the same build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``targets-slice``, ``targets-top``
     - 25 of 25 and 100 of 100
   * - ``outline``
     - SLVT 14.9% (slice) and 9.1% (top) of standard cells
   * - ``flat-timing``
     - func SS setup +49.8 ps, hold +15.8 ps; FF hold +0.7 ps; shift SS
       setup +2059.9 ps, FF hold +0.7 ps
   * - ``clock-check``
     - ``core_clk`` insertion 475.9 ps (SS), 340.9 ps (FF); skew 48.1 ps
       over the design, 26.5 ps in a slice, 22.5 ps at the top (SS)
   * - ``scan-flush``, ``reset-x-check``
     - all 4 chains of the slice (1,348 bits each) and all 40 of the top
       (2,418 bits each) flushed; every control output known after reset
   * - ``views``, ``views-check``, ``views-check-bad``
     - the views of both levels agree with sign-off timing at every port group (0 failures); each planted bad view fails (input, output, hold, SDC, shift and both abstract faults)
   * - ``floorplan-figures``
     - 317 hold buffers, 308 needed, 4 passing without them by up to 2 ps,
       5 by more (listed in ``release_2_1_hold_buffers.txt`` beside this
       record)
   * - ``formal-mutant``, ``formal-mutant-odd``, ``formal-slice-inputs``
     - proved
   * - ``bench-own``, ``bench-own-bad``
     - 20 of 20 runs on the derivative's RTL; both failing runs fail
   * - ``meta-model-check``, ``bench-meta``, ``bench-meta-bad``
     - the model check passes its four good cases and fails its three bad ones; 46 of 46 runs; the run with no late change fails

7 Release bars
==============

In the clean run's clone, on its layouts (nothing rebuilt), at commit
``9cc6a61``, one level after the other with ``-j 8``, each with its own
``--out``, beside the last project checks of section 6 and release 1.2's
rebuild of section 8:

.. code-block:: text

   signoff run signoff/ofb_slice_compact.toml -j 8 --release
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ofb_slice_compact: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults                                    (580 s)
   signoff run signoff/ofb_top_compact.toml -j 8 --release
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ofb_top_compact: 31 passed; not applicable: frozen, antenna,
     rebuilt                                                    (2,165 s)

The figures are those of the clean run. The rows that ``--record`` wrote in
the clean run are committed in ``signoff.csv``.

8 Release 1.2 rebuilt
=====================

In the clean run's clone, at commit ``9cc6a61``, ``make THREADS=4 slice top
eco`` built release 1.2's slice, top and edited top from synthesis with
``flow/config/release.tcl`` (201 s). Every final DEF and netlist equals
release 1.2's record (first 16 digits of SHA-256):

==============================  ================  ================
File                            Release 1.2       ``9cc6a61``
==============================  ================  ================
``build/slice/final.def``       290880debb84d798  290880debb84d798
``build/slice/final.v``         260cecbf3a129a43  260cecbf3a129a43
``build/top/final.def``         bb8af8ccbb84ab73  bb8af8ccbb84ab73
``build/top/final.v``           1dff4e256a481910  1dff4e256a481910
``build/top_eco/final.def``     b3a89d6f8c03ed7e  b3a89d6f8c03ed7e
``build/top_eco/final.v``       33c1e10b80fad8dd  33c1e10b80fad8dd
==============================  ================  ================

In the same clone, ``signoff run signoff/ofb_slice.toml --only
lock,design,bench`` (105 s) and the same on ``signoff/ofb_top_eco.toml``
(104 s), each with its own ``--out``, gave SIGNOFF PARTIAL with all three
checks passing: the lock, the design and the locked bench on release 1.2's
RTL.

9 Release 2.0 and release 2.1
=============================

Release 2.0's figures are those of its record (sections 3, 6, 7, 9 and
10), release 2.1's those of sections 2, 4, 6 and 7 above. Slack in ps.

==============================================  ==========================  ==========================
Figure                                          Release 2.0                 Release 2.1
==============================================  ==========================  ==========================
hold buffers in the top                         1,237 (640 needed)          317 (308 needed)
tributary inputs, all (needed)                  866 (436)                   292 (292)
read return into repeater 1                     0                           5 (0)
return repeaters and crossbar                   279 (129)                   10 (9)
scan                                            92 (75)                     10 (7)
passing without by over 2 ps                    211                         5
clock power, workload, top                      9.86 mW                     9.69 mW
total power, workload, top                      398.91 mW                   398.74 mW
top cell area                                   5,862.6 um2                 5,825.2 um2
top wire length                                 571,205 um                  565,365 um
nets across the centre cut, M2/M4/M6            550/591/356, 1,497          520/584/363, 1,467
first global route, edges over the reserve      3,533                       3,434
first global route, tightest area               106%                        105%
slice setup, hold (sign-off)                    +58.0, +9.6                 +58.0, +9.6 (same slice)
top setup, hold (sign-off)                      +19.0, +4.0                 +55.8, +1.2
flat setup SS, hold FF                          +18.3, +4.1                 +49.8, +0.7
flat shift hold FF                              +3.3                        +0.7
insertion SS, FF (flat)                         487.1, 345.1 ps             475.9, 340.9 ps
skew over the design, in a slice, top (SS)      46.4, 26.5, 15.5 ps         48.1, 26.5, 22.5 ps
static IR drop, slice, top                      0.62%, 1.23%                0.62%, 1.25%
sign-off time, slice, top (release bars)        669 s, 2,448 s              580 s, 2,165 s
landing check                                   2,137 s (35 min 37 s)       876 s (14 min 36 s)
==============================================  ==========================  ==========================

The hold buffers fell by 920, most of them on the tributary inputs, whose
slices now come up to 17 ps earlier, and on the top's own paths, which no
longer keep the boundary's margin. Flat setup rose from +18.3 to +49.8 ps:
to +42.5 ps already on the new placement with release 2.0's ECO settings
(trial margin4, section 3.3), the rest with the balance. Sign-off hold fell
to +1.2 ps, since the ECO stage now repairs the top's own paths to 1.0 ps
in place of 4.0 ps; flat timing reads +0.7 ps at a tributary input of slice
5. Clock power fell by 0.17 mW.

10 Still listed
===============

- Hold buffers: 317 against an aim of 400. Five, on the read return into
  repeater 1, would leave their path passing by 4.0 to 5.5 ps without them,
  since the ECO stage keeps 6 ps on every path through the slices' views;
  they are listed in ``release_2_1_hold_buffers.txt`` beside this record.
  The 292 on the tributary inputs are all needed in flat timing. Moving
  the slices' clock, the lever that the top has, moves the budgets'
  reference with it (section 3.1).
- The top's first global route has 3,434 edges over the router's reserve
  (aim 1,543, release 1.2's top) and 1,467 nets across the centre cut (aim
  900). Crossbar regions cut both to 1,907 and 1,283 at best, short of the
  aims, and changed the clock tree so that the top failed its skew limit,
  so they are not used (section 2). Three bands and three densities were
  tried.
- The ECO stage counts port budgets from the top's registers, flat timing
  and sign-off from every register, so the stage needs 6 ps at the slices'
  boundary where the views alone would need 4 ps.
- Sign-off hold of the top is +1.2 ps and flat hold +0.7 ps, both met but
  thin.
- The hold and band trials of sections 2 and 3 ran from the trial scripts
  at the commits named there; the path readings of section 3.1 and the
  tree spreads of section 2 with regions removed before the tree came
  from session scripts that are not kept.
- The open items of release 2.0 (its record, section 12) and of release
  1.2 stand but for the hold buffers and the landing check, which this
  release recovers.
