..
   ============================================================================
   release_2_0.rst : release 2.0, the compact derivative
   ============================================================================

=========================================
Release 2.0: the compact derivative
=========================================

1 Configuration
===============

The derivative is a second configuration of the same sources
(specification, section 17). ``make CONFIG=compact`` builds it in
``build/compact``: the frozen RTL copied with the patch of ``eco/`` and then
``compact/xbar_by_half.patch``, both levels synthesized afresh with
``SLICES`` = 8, and laid out by the same scripts as releases 1.0 to 1.2 with
the outline settings of ``flow/config/compact.tcl`` in place of
``flow/config/release.tcl``. ``make signoff-compact`` builds both levels to
GDS and runs ``signoff/ofb_slice_compact.toml``, then
``signoff/ofb_top_compact.toml``, then every project check that ``make
signoff`` runs for release 1.2. The settings that differ are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Setting
     - Release 1.2
     - Derivative
     - Why
   * - slice width (sites of 0.054 um)
     - 1,296 (69.984 um)
     - 1,130 (61.02 um)
     - specification, section 17.2
   * - central channel; core rows
     - 22.68 um; even count
     - 15.84 um; as the 62% give them
     - section 17.2
   * - first M5 strap centre in the slice
     - 1.175 um
     - 0.94 um
     - 0.42 um from every macro pin edge
   * - share of the free height below the macros
     - 0.6
     - 0.3
     - section 2 below
   * - port buffers held at their pins
     - no
     - both levels
     - section 5
   * - slice channel at the top, north strip
     - 5.0 um, 6.0 um
     - 5.22 um, 5.7 um
     - a pitch of 66.24 um (115 x 0.576)
   * - west pins (test, register port, clocks)
     - from y = 4.0, 30.0, 62.0 um
     - from y = 2.0, 21.6, 45.0 um
     - below the slice row
   * - leaf trim of the clock branches
     - yes, at an estimate of 152 ps
     - no (the trials read the estimate from the slice's SS view)
     - section 4
   * - extraction of the top's ECO and final SPEF
     - the layout tool's
     - OpenROAD's RCX, as sign-off
     - section 5

Release 1.2 is built from the same scripts with ``release.tcl``, whose
figures are those that the scripts held before, and its layouts come out bit
for bit (section 8).

2 Slice outline and its first global route
==========================================

The slice is 61.02 um x 209.25 um (12,768 um2, under the goal of
12,774 um2), with the macro arrangement of release 1.2 and a core that starts
at 61.9% utilization (``make CONFIG=compact targets-slice``). Its first
global route, in the routing stage of ``flow/slice/route.tcl``, is judged
below by the router's final congestion report: gcell edges over the
capacity that its 25% reserve leaves.

With the release's split of the free rows (three fifths below the macros)
the first route left 2 edges over, each by one track with free tracks
(``GRT-9010``), at x = 29 um, y = 104 um in the channel and over the odd
macro of bank 0. Release 1.2's slice had 35 such edges in the same stage.
The place is where bank 1's address, write-enable, chip-enable and clock pins
(the top 5 um of its macros) meet the slice's clock root, which stands at
the slice's centre (y = 104.6 um): a sign-off run of that slice layout
(``--out`` of its own, not kept) put its worst VSS drop at the root buffer,
at (29.6, 105.3) um.

The tries below were run from the routing stage's make target with one
setting changed in a copy of the settings file (``make CONFIG=compact
FLOW_SETTINGS=COPY BUILD=FOLDER slice-route``); the copies are not kept. The
placement draw is the placer's own seed (``slice_place_seed``, draw 1 when
unset). Edges over capacity at the first global route:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change from the first outline (channel 15.84 um, soft blockage 4 um
       each side of the channel's middle, density 0.60, share 0.6)
     - Edges over, by draw
   * - none
     - 2, 297, 3
   * - channel 16.2 um (gap to the check macro 3.02 um)
     - 36
   * - channel 17.04 um (gap 2.18 um); with the blockage at 4.5 or 3.5 um
     - 19; 266; 30
   * - placement density 0.50
     - 14
   * - soft blockage 2.0 um each side
     - 20
   * - 2.16 um more between the banks; 4.32 um
     - 22; 4, 13, 12
   * - rows 2.16 um from the macros' sides (1.08 um); with 2.16 um between
       the banks; 3.24 um
     - 431; 7; 31
   * - slice 61.56 um wide (1,140 sites, 207.36 um tall), channel 16.38 um
     - 59, 38, 10
   * - share below the macros 0.7; 0.5; 0.4; 0.3; 0.2
     - 11; 29; 0, 3, 3; 0, 1, 1; 18

Width, channel, blockage, density and halo moved the count at random, as the
draws of one outline did (2 to 297). The share did not: at 0.5 the bank
junction and bank 1's address pins sit on the clock root and the count
rose, and at 0.4 and 0.3 they lie 4 to 13 um below it and the count fell to
0 to 3 over three draws, the lowest mean at 0.3. The derivative takes 0.3:
23.2 um of rows become 12.4 um below the macros and 27.5 um above them. In
the built slice (with the port buffers of section 5) the first global route
has no edge over capacity, and the slice's setup slack rose from +20.3 ps to
+32.9 ps in the flow.

The congestion map of that route, read from its guides
(``build/compact/slice/route_first.guide``, ``flow/figures/guide_map.py``)
across the central channel (x = 16.72 to 32.56 um), in nets against nominal
M3 and M5 tracks:

=====================================  ======  ======  =============
Horizontal cut                         M3      M5      M3 and M5
=====================================  ======  ======  =============
beside bank 0, y = 139.2 um            180     108     288 of 770
                                                       (37.4%)
bank 0's foot, y = 100 um              270     164     434 of 770
                                                       (56.4%)
=====================================  ======  ======  =============

Over the data macros beside bank 0 at y = 139.2 um, M5 carries 28 nets
(west) and 54 (east) of 348 tracks each. The channel is busiest at bank
0's foot, where bank 1's write data and bank 0's read data both pass: 434
nets, 56% of its nominal tracks, fewer than the plan's estimate of 600 to
900 wires at bank 0.

3 Crossbar at the first global route (finding D1)
=================================================

``flow/trials/xbar_trial.sh`` builds the derivative's top to its routing
stage with the derivative's crossbar (``build/compact``) and with the frozen
one (the RTL copy patched by ``eco/`` alone, in
``build/compact/trials/xbar_frozen``), on the derivative's slice and at the
planned outline, and reads the first global route of each: the router's
congestion report, and the nets that cross the vertical line through the
centre of the south region (x = 265 um, y = 0 to 50.1 um) on M2, M4 and M6,
counted from the route guides by ``flow/figures/guide_map.py``. Tracks are
nominal, before the reserve and the grid's straps.

=====================================  ======================  ======================
Figure                                 Frozen crossbar         Derivative's crossbar
=====================================  ======================  ======================
first-stage register bits              2,560                   1,280
edges over capacity, M2 / M4 / M6      2,260 / 3,064 / 2,404   965 / 1,518 / 1,048
edges over capacity, all layers        7,741                   3,533
tightest area (of what routing fills)  105%                    106%
nets across the cut on M2 (1,285)      628 (48.9%)             550 (42.8%)
nets across the cut on M4 (1,044)      673 (64.5%)             591 (56.6%)
nets across the cut on M6 (783)        433 (55.3%)             356 (45.5%)
nets across the cut, all (3,112)       1,734 (55.7%)           1,497 (48.1%)
=====================================  ======================  ======================

The figures are those of ``flow/trials/xbar_trial.sh`` at commit ``32ac617``,
on the released slice and with the released clock structure.

The derivative's crossbar halves the first stage's registers and lets fewer
nets cross the centre, but both crossbars put their first stage in the
middle third (the derivative's crossbar cells lie from x = 190.8 to
345.8 um; floorplan note, section 12.4), so the crossing
falls by 237 nets, not by the 640 bits that separate them on paper.
The derivative's crossbar routes with 46% of the frozen one's
overflow, so the derivative ships it. Both overflow against the reserve
(release 1.2's top had 1,543 edges at the same stage), and both routed
clean in detailed routing. The demand pictures of both are in the
floorplan note, section 12.4.

4 Clock structure trials
========================

``flow/trials/clock_trials.sh`` builds the derivative's top from its own
placement through the tree, routing, hold repair on the extracted layout and
the final stage for each clock structure, each in a folder of its own, and
times each flat (``make flat-timing clock-check``), counts the hold buffers
in the final DEF, and reads the clock power at TT and the worst hold slack
into return repeater 1 at FF (``flow/trials/clock_measure.tcl``). Slack,
insertion and skew in ps, power in mW (the timer's default activity, the
same in every trial).

=============  ============  ========  =======  =======  ========  =========  =====  =====  ==========
Trial          Hold buffers  Setup SS  Hold FF  Hold SS  Shift FF  Insertion  Skew   Clock  Return FF
=============  ============  ========  =======  =======  ========  =========  =====  =====  ==========
tool           710           +23.7     -7.0     +17.7    -7.0      464.6      47.4   21.46  +4.0
branches_trim  679           +27.9     -2.7     +16.7    -2.7      475.9      45.4   23.58  +9.3
branches       1,237         +18.3     +4.1     +16.6    +3.3      487.1      46.4   23.72  +15.6
=============  ============  ========  =======  =======  ========  =========  =====  =====  ==========

``tool`` is the tree builder's own tree; ``branches_trim`` the branch at
each slice pin with the leaf of late slices taken out (release 1.2's
structure), its estimate of the slice's arrival read from the slice's view
(161.7 ps); ``branches`` the same branches with no leaf taken out. The
table is that of the final flow, on the released slice
(``build/compact/trials/summary.txt``, with the scripts of commit
``85efb34``).

Only the branches without trim pass flat hold. The tree builder's tree
misses by 7.0 ps and the trimmed branches by 2.7 ps at FF, both at inputs
of the top: ``trib_data`` into a slice that the trim kept (slice 6, whose
estimate put it 10 ps late, under the 12 ps threshold) and ``scan_in`` into
the register crossing. The derivative therefore takes the branches without
trim (``top_branch_trim`` 0). They cost the most hold buffers (1,237, the
others' paths fail instead) and 2.3 mW more clock power than the tool's
tree, and keep the widest read return margin (+15.6 ps).

Two earlier rounds of the same trials, on earlier builds of the derivative,
are kept here as measured, since they led to the choice above:

- with the first slice outline (share 0.6) and the layout tool's extraction
  in the ECO stage: tool 552 buffers, flat hold +1.2 ps; trimmed branches
  (estimate 167.7 ps from that slice's view) 411, +4.0 ps; branches 171,
  -1.5 ps;
- with the released slice and OpenROAD's extraction, the trim estimate
  still 167.7 ps: tool 710, -7.0 ps; trimmed branches 559, +1.2 ps;
  branches 1,237, +4.1 ps.

The trim's outcome turns on its estimate of each slice's lateness: with
167.7 ps it took out seven leaves and passed, with the released slice's own
161.7 ps it kept two more slices and failed. A rule that sways by two slices
on a 6 ps change of its estimate is not one to ship, and the branches
without trim pass with no estimate.

Release 1.1's record had measured 67 buffers for the tool's tree against 219
for the branches, on its own layout with the layout tool's extraction.

5 Views, extraction and the sign-off's hold
===========================================

Two faults of the first full build were found by the project's checks and
the sign-off command, and mended in the flow, not by a margin.

- The views check failed five port groups: the slice's view read hold at
  ``trib_valid`` 4.87 ps above sign-off and the top's at ``trib_valid[4]``
  6.01 ps, beyond the check's 4 ps. The port nets of 9 slice inputs ran 30 to
  114 um from the pin to their first cell (release 1.2: at most 29 um),
  because the timing-driven placer had moved that buffer towards its
  fanout. A Liberty view reads such a net as one lumped pin capacitance,
  which slows its driver by about as much as the check read. With each
  port's buffer held at its pin and the port net kept from repair
  (``flow/common/port_buffers.tcl``, settings ``slice_keep_port_nets`` and
  ``top_keep_port_nets``), no slice port net is longer than 21 um, and the
  views check passes on both levels.
- The top's sign-off read hold at FF -4.0 ps on 140 endpoints, the worst of
  them on the hop from return repeater 1 to repeater 2, where the flow's
  ECO stage and
  the project's flat timing read +4.1 to +4.3 ps. The same session of the
  layout tool read -4.01 ps on the worst of them once it was given the
  sign-off's own SPEF, and +4.34 ps with its own: the two extractions part
  on the clock branches (the capture clock came 10.5 ps later in the
  sign-off's). The derivative's top therefore takes its ECO stage's and its
  final SPEF from OpenROAD's RCX with the kit's via resistances, the
  sign-off's extraction (``flow/common/rcx_extract.tcl``, setting
  ``top_rcx``). A session of the layout tool given that SPEF read -4.0098 ps
  on the worst endpoint, as sign-off did, and after the ECO stage on it
  sign-off's ``slack`` passed at +4.0 ps hold and +20.3 ps setup
  (``signoff run signoff/ofb_top_compact.toml --only slack`` on the work
  tree's build).

6 Clean sign-off run
====================

A fresh clone of commit ``32ac617``, with ``build/`` linked to an empty
folder, ran ``make signoff-compact THREADS=8 SIGNOFF_JOBS=8``: both
derivative levels from synthesis to GDS, ``signoff run --record`` on the
slice and then the top, and the project's own checks. It ended with exit 0
after 4,980 s (83 min), on the machine shared with trial builds of 4
threads for its first 30 minutes and with a landing check for its last 20. Its final DEF and netlist of the top equal the
work tree's build of the same commit (``bc4c80e581094692``).

The sign-off command's verdicts (report excerpts):

.. code-block:: text

   SIGNOFF PASS ofb_slice_compact: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record
   figures: ... die_area_um2=12768 cell_area_um2=1862.2 wire_length_um=1.4888e+05
     power_mw=45.368 setup_slack_ns=0.058002 hold_slack_ns=0.009647
   PASS  ir           drop/VDD 0.35557 % (at most 0.8); drop/VSS 0.62243 %
     (at most 0.8), 4.36 mV at clkbuf_0_core_clk (29.592, 96.12)

   SIGNOFF PASS ofb_top_compact: 30 passed; not applicable: frozen, antenna,
     rebuilt, record
   figures: ... synth_cells=26402 die_area_um2=1.4045e+05 cell_area_um2=5862.6
     wire_length_um=5.712e+05 power_mw=398.91 setup_slack_ns=0.019013
     hold_slack_ns=0.004 line_gbps_per_slice=120.09
   PASS  mutants      96.667 % (at least 85), 29 of 30 caught; control 100 %,
     20 of 20 caught
   PASS  ir           drop/VDD 1.2333 % (at most 2.2), 8.63 mV at
     clkbuf_leaf_44_core_clk (278.262, 5.67); drop/VSS 0.82429 %
   PASS  faults       reload_race: the command exited with 2 and printed
     'commit still pending after the reload'
   PASS  levels, goals, equiv, rtl, bench, gatesim, coverage, drc, lvs

``record`` is not applicable on the first recorded run of a name; the rows
it wrote are committed in ``signoff.csv``. The locked bench passed at RTL and
on both netlists at both levels: 960.71 Gb/s over 8 slices (120.09 per
slice), return latency 11 cycles, spread 0, every word's issue edge exact;
``rtl_simulation_s`` 34.7 s (slice run) and 29.5 s (top run), under 40 s.
The surviving top mutant is the one of release 1.2 (the even half's gate
clock of write queue entry 0 inverted), proved unobservable by ``make
formal-mutant`` in the same run. ``equiv`` proved each final netlist equal
to the derivative's RTL.

The project's checks, in the same build:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - ``targets-slice``, ``targets-top``
     - 25 of 25 and 100 of 100, the grid checks of the slice pitch
       (66.24 um, 115 steps), origins and M7 straps (13.248 um, 23 steps)
       among them; starting utilization 61.9%
   * - ``outline``
     - slice 61.02 x 209.25 um, top 530 x 265 um; SLVT 14.9% and 6.5%
   * - ``flat-timing``
     - func SS setup +18.3 ps, hold +16.6 ps; FF hold +4.1 ps; shift SS
       setup +2096.5 ps, FF hold +3.3 ps; all sessions annotated
   * - ``clock-check``
     - core_clk insertion 487.1 ps (SS), 345.1 ps (FF); skew 46.4 ps over
       the design, 26.5 ps at most in a slice, 15.5 ps at the top; hclk
       114.1 ps
   * - ``scan-flush``, ``reset-x-check``
     - all 4 chains of the slice (1,348 bits each) and all 40 of the top
       (2,418 bits each) flushed; every control output known after reset
   * - ``views``, ``views-check``, ``views-check-bad``
     - the views of both levels agree with sign-off timing at every port
       group (0 failures); each planted bad view fails
   * - ``floorplan-figures``
     - tables of the floorplan note, section 12; 1,237 hold buffers, 640
       needed, 386 passing without by up to 2 ps, 211 by more
   * - ``formal-mutant``, ``formal-mutant-odd``, ``formal-slice-inputs``
     - proved
   * - ``bench-own``, ``bench-own-bad``
     - 20 of 20 runs on the derivative's RTL; both failing runs fail
   * - ``meta-model-check``, ``bench-meta``, ``bench-meta-bad``
     - 46 of 46 runs; the run with no late change fails

7 Release bars
==============

In the clean run's clone, on its layouts (nothing rebuilt), at commit
``f19e76f``, whose scripts are those of ``32ac617`` and which holds the
figures of record of section 6, one level after the other with ``-j 8``:

.. code-block:: text

   signoff run signoff/ofb_slice_compact.toml -j 8 --release
   SIGNOFF PASS ofb_slice_compact: 29 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults                                    (669 s)
   signoff run signoff/ofb_top_compact.toml -j 8 --release
   PASS  record       20 of 20 items passed
   SIGNOFF PASS ofb_top_compact: 31 passed; not applicable: frozen, antenna,
     rebuilt                                                    (2,448 s)

The figures are those of the clean run. The landing check of section 10 ran
beside the slice's run and the first 20 minutes of the top's.

8 Release 1.2 rebuilt
=====================

A fresh clone of commit ``32ac617``, with ``build/`` linked to an empty
folder, ran ``make THREADS=6 slice top eco`` (234 s): release 1.2's slice,
top and edited top, from synthesis, with the shared scripts and
``flow/config/release.tcl``. Every final DEF and netlist equals release
1.2's record (first 16 digits of SHA-256):

==============================  ================  ================
File                            Release 1.2       ``32ac617``
==============================  ================  ================
``build/slice/final.def``       290880debb84d798  290880debb84d798
``build/slice/final.v``         260cecbf3a129a43  260cecbf3a129a43
``build/top/final.def``         bb8af8ccbb84ab73  bb8af8ccbb84ab73
``build/top/final.v``           1dff4e256a481910  1dff4e256a481910
``build/top_eco/final.def``     b3a89d6f8c03ed7e  b3a89d6f8c03ed7e
``build/top_eco/final.v``       33c1e10b80fad8dd  33c1e10b80fad8dd
==============================  ================  ================

In the same clone, ``signoff run signoff/ofb_slice.toml --only
lock,design,bench`` (115 s) and the same on ``signoff/ofb_top_eco.toml``
(140 s) gave SIGNOFF PARTIAL with all three checks passing: the lock with
the locked bench and the derivative's limits, the design, and the locked
bench on release 1.2's RTL (every word's issue edge exact, 960.71 Gb/s over
8 slices, latency 11, spread 0). An incremental rebuild at ``9e5d083`` had
given the same six hashes.

9 Release 1.2 and the derivative
================================

Release 1.2's figures are those of its release bars (release 1.2 record,
section 7) and of its clean run's project checks; the derivative's those of
section 6. Slack in ps.

=============================================  ==========================  ==========================
Figure                                         Release 1.2                 Release 2.0
=============================================  ==========================  ==========================
die, top                                       600 x 300 um, 180,000 um2   530 x 265 um, 140,450 um2
die, slice                                     69.984 x 182.52 um          61.02 x 209.25 um
                                               (12,773 um2)                (12,768 um2)
top cells at synthesis                         30,120                      26,402
top cell area                                  6,592.4 um2                 5,862.6 um2
top wire length                                744,402 um                  571,205 um
slice wire length                              146,981 um                  148,882 um
total power (workload), top                    405.04 mW                   398.91 mW
clock power (workload), top                    10.73 mW                    9.86 mW
clock insertion, SS, flat                      471.6 ps                    487.1 ps
skew over the design, in a slice, SS, flat     51.3, 27.9 ps               46.4, 26.5 ps
hold buffers in the top                        171                         1,237
slice setup, hold (sign-off)                   +40.4, +6.9                 +58.0, +9.6
top setup, hold (sign-off)                     +28.8, +2.0                 +19.0, +4.0
flat setup SS, hold FF                         +23.0, +4.1                 +18.3, +4.1
static IR drop, slice, top                     0.51%, 0.97%                0.62%, 1.23%
first global route, edges over, slice, top     35, 1,543                   0, 3,533
first global route, tightest area, top         99%                         106%
nets across the top's centre cut               not measured                1,497 (48.1%)
sign-off time, slice, top                      621 s, 3,005 s              669 s, 2,448 s
=============================================  ==========================  ==========================

The derivative is 22% smaller. Its top has 12% fewer cells at synthesis
and 23% less wire: the crossbar's first stage is halved and the south
region is shorter. It has 1,066 more hold buffers, 866 of them on the
tributary inputs into the slices and the rest on the return repeater and
scan hops, whose ends hang on different parts of the tree once every slice
pin has a branch of its own without trim; 211 of them would leave their
path passing by over 2 ps (section 12). The slice gained setup slack with
its taller rows below the macros; the top lost 9.8 ps of sign-off setup
and gained 2.0 ps of hold. Sign-off times are those of the release bars,
``--release``, at both levels, with ``-j 8``.

10 Landing check
================

``env HOME=$(mktemp -d) bash .ci/run`` on a fresh clone of commit
``2cf7388`` gave CI PASS in 2,236 s (37 min 16 s), beside the release bars
of section 7 (sign-off with ``-j 8``). It now also builds the derivative's
slice to its views and its top to placement, runs their early sign-off,
the floorplan and scan target checks on the placed levels with the grid
check's failing run (``targets-grid-bad``), and the sign-off command's
function checks on the derivative's top. Before release 2.0 it took
25 min 26 s at ``2fff100`` with no other job on the machine. A first try at
``32ac617`` failed in the derivative's early sign-off of the top, which read
the slice's typical view before the flow had written it; ``2cf7388`` builds
the slice to its views first. At ``07615d4``, the last commit that
changes a script (the shared LEF reading of section 11), the landing check
gave CI PASS in 2,137 s (35 min 37 s) on a fresh clone with no other job on
the machine. Later commits change documents and records only.

11 Shared scripts
=================

``duplicates --change --base cad0fdc`` over the repository, after the clean
run, showed three pairs that the work for the derivative added: the two
configurations' make settings (``flow/config/release.mk`` and
``compact.mk``, the same variables with each configuration's values, which
are data), and the reading of the kit's LEF views in
``flow/common/rcx_extract.tcl``, copied from the two picture scripts. That
reading now stands once, in ``flow/common/kit_lefs.tcl`` (commit
``07615d4``), and the rebuilt derivative top gave the same final DEF and
netlist (``bc4c80e581094692``, ``f90f0376281e9f78``), and release 1.2 the
six hashes of section 8. ``duplicates --repo flow`` lists 35 pairs in all,
the others between scripts of releases 1.0 to 1.2 (the session preamble of
each stage, report blocks), none of them a copy of a script for one
configuration. No flow script exists twice: both configurations run the
same files with their settings.

12 Still listed
===============

- Hold buffers: the derivative's top holds 1,237, of which 211 would leave
  their path passing hold by over 2 ps without them, by the flat figures of
  ``make CONFIG=compact floorplan-figures`` (list: ``release_2_0_hold_buffers.txt``
  beside this record). The ECO stage times the slices through their views
  and keeps a 4 ps margin against their optimism, which keeps these; no
  buffer was taken out by hand.
- The slice's first global route has no edge over capacity at the flow's
  placement draw; over two other draws of the same outline it had 1 edge
  each (section 2).
- The top's first global route has 3,533 edges over the router's reserve
  (release 1.2: 1,543), tightest at 106% of what detailed routing fills,
  and routes clean. Both crossbars' first stages are placed in the middle
  third, so 1,497 nets still cross the centre, not the 640 bits and 164
  wires of the plan's estimate. A placement region for each half's first
  stage was not tried.
- The branch trim of release 1.2 decided by an estimate of each slice's
  lateness that moved two slices across its threshold on a 6 ps change;
  the derivative ships no trim (section 4), and costs 2.3 mW of clock power
  against the tree builder's tree, which failed flat hold.
- Extraction: the layout tool's own extraction reads the clock branches
  faster than the sign-off's, which the derivative's top now uses in its ECO
  and final stages; the slice and release 1.2 keep the layout tool's
  extraction, and their sign-off passed on its own extraction.
- The slice's outline tries (section 2) and the extraction comparison
  (section 5) were run from the session with copies of the settings and
  short scripts that are not kept; their figures are quoted as measured.
  The crossbar and clock structure trials are committed scripts.
- The sign-off command's ``rtl`` check of the derivative's top left 1 of
  29,860 compare points (``u_xbar.word_total[1]``, a register of the
  crossbar that the patch leaves as it was) to 20,000 random cycles, as it
  did on release 1.2's top; ``make top-equiv`` and ``equiv`` proved the
  final netlist equal to the RTL.
- The release 1.2 items of its record, section 9, stand for the derivative
  too, whose RTL is release 1.2's but for the crossbar: the odd-half proof
  rests on the read rule, the switch sweep samples four points, the
  metastability model's limits, ``scan_in`` random only in an own run, and
  the SRAMs' typical views.
