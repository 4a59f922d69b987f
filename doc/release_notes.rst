.. ============================================================================
.. release_notes.rst : Kakamega-OFB releases, their figures and rebuilds
.. ============================================================================

==========================
Kakamega-OFB release notes
==========================

1 Releases
==========

Kakamega-OFB is built in ASAP7 at 1.5 GHz as eight copies of the hardened
partition ``ofb_slice`` and the top level ``ofb_top``. Releases 1.0 to
1.2.1 share one outline. Release 2.0 is the compact derivative, a second
configuration of the same sources in a smaller die, and release 2.1 its
top rebuilt with fewer hold buffers. Release 3.0 is the derivative's
1.7 GHz grade, a third configuration, and release 3.1 that grade with spare
cells and a metal revision. Releases 1.2.1, 2.1.1, 3.0.1 and 3.1.1 are
releases 1.2, 2.1, 3.0 and 3.1's base with the register port's reset
faults mended (section 12), and releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2
the same with a fault of that mend fixed (section 13). The releases are
listed below with their commits and the commands that rebuild them.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 26 26

   * - Release
     - Commit
     - Outline (top, slice)
     - Content
     - Rebuilt by
   * - 1.0
     - ``e8be92d``
     - 600 x 300 um, 69.984 x 182.52 um
     - both levels signed off from a clean checkout
     - ``make`` at ``e8be92d``
   * - 1.0.1
     - ``82377b3``
     - 600 x 300 um, 69.984 x 182.52 um
     - hand-off views checked against sign-off timing
     - ``make`` at ``82377b3``
   * - 1.1
     - ``fb114c1``
     - 600 x 300 um, 69.984 x 182.52 um
     - clock branches at the slice pins, hold repaired on the extracted top
     - ``make`` at ``9404f06`` (its layouts are also release 1.2's
       ``build/top`` and ``build/slice``)
   * - 1.2
     - ``2fff100``
     - 600 x 300 um, 69.984 x 182.52 um
     - bench holes closed, reload race fixed by an ECO of the routed top
     - ``make`` (``make signoff``) at ``0d043da``, bit for bit, or at
       ``2fff100``
   * - 2.0, compact derivative
     - ``8823f9b``
     - 530 x 265 um, 61.02 x 209.25 um
     - the design in a 2:1 die of 140,450 um2
     - ``make CONFIG=compact`` (``make signoff-compact``) at ``58d713a``
   * - 2.1, compact derivative
     - ``3259cc4``
     - 530 x 265 um, 61.02 x 209.25 um
     - the compact top's hold repair, slice pins and scan order reworked
     - ``make CONFIG=compact`` (``make signoff-compact``) at ``0d043da``,
       bit for bit
   * - 3.0, 1.7 GHz grade
     - ``ac9f2f2``
     - 530 x 265 um, 61.02 x 209.25 um
     - the compact derivative at a core clock of 588.235 ps
     - ``make CONFIG=fast`` (``make signoff-fast``) at ``0d043da``, bit
       for bit
   * - 3.1, spare base and metal revision 1
     - ``0d043da``
     - 530 x 265 um, 61.02 x 209.25 um
     - the grade with spare cells, and a revision on M2 to M5 and V1 to V4
     - ``make CONFIG=spare`` and ``make CONFIG=spare metal`` at ``0d043da``
   * - 1.2.1
     - ``f267b0d``
     - 600 x 300 um, 69.984 x 182.52 um
     - release 1.2 with the register port's reset faults mended, top laid
       out afresh
     - ``make`` (``make signoff``) at ``ae1750d``, bit for bit
   * - 2.1.1, compact derivative
     - ``f267b0d``
     - 530 x 265 um, 61.02 x 209.25 um
     - release 2.1 with the mend
     - ``make CONFIG=compact`` (``make signoff-compact``) at ``ae1750d``,
       bit for bit
   * - 3.0.1, 1.7 GHz grade
     - ``652c083``
     - 530 x 265 um, 61.02 x 209.25 um
     - release 3.0 with the mend
     - ``make CONFIG=fast`` (``make signoff-fast``) at ``ae1750d``, bit
       for bit
   * - 3.1.1, spare base
     - ``e5eff94``
     - 530 x 265 um, 61.02 x 209.25 um
     - release 3.1's base with the mend, with no metal revision
     - ``make CONFIG=spare`` (``make signoff-spare``) at ``ae1750d``, bit
       for bit
   * - 1.2.2
     - ``be26fba``
     - 600 x 300 um, 69.984 x 182.52 um
     - release 1.2.1 with the register port's held phase retired one reset
       edge later, top laid out afresh
     - ``make`` (``make signoff``) at the present commit
   * - 2.1.2, compact derivative
     - ``b8e8cf6``
     - 530 x 265 um, 61.02 x 209.25 um
     - release 2.1.1 with the same change
     - ``make CONFIG=compact`` (``make signoff-compact``) at the present
       commit
   * - 3.0.2, 1.7 GHz grade
     - ``b0e365c``
     - 530 x 265 um, 61.02 x 209.25 um
     - release 3.0.1 with the same change
     - ``make CONFIG=fast`` (``make signoff-fast``) at the present commit
   * - 3.1.2, spare base
     - ``b0e365c``
     - 530 x 265 um, 61.02 x 209.25 um
     - release 3.1.1 with the same change
     - ``make CONFIG=spare`` (``make signoff-spare``) at the present
       commit

A stage of the flow is redone only when the content of one of its inputs
changes. The flow's results do not depend on the thread count, since 4 and 8
threads give identical DEF files.

The specification, the interface, the review table (R1 to R10 and C1 to
C5, all fixed), the reference model and its tests are closed, and every
release rests on them. The RTL of both levels was frozen at release 1.0
(section 5). The register port's RTL changed twice since: for release
1.2.1, which also takes in the change of release 1.2's ECO (section 12),
and for release 1.2.2 (section 13). The
self-checking top-level bench has twelve runs. It passes with coverage and
mutants at both levels, and it covers each reset at its minimum length,
alone and together, in every cycle of the register access, commit and
reload transfers.

The open items of releases 1.1, 1.2, 2.0, 2.1, 3.0, 3.1, 1.2.1 to 3.1.1
and 1.2.2 to 3.1.2 (sections 4.4, 6.3, 8.5, 9.3, 10.3, 11.3, 12.4 and
13.4) are still open, except those that a later release closes.

2 Release 1.0
=============

In release 1.0 both levels were built at full size from synthesis to GDS
and signed off from a clean checkout, with the hand-off views, the partition
budgets and the floorplan note. The release was declared at commit
``e8be92d``. Its layouts are those of the clean sign-off run on a fresh
clone of commit ``4696a32``, with ``build/`` linked to an empty folder, made
by one ``make signoff THREADS=8 SIGNOFF_JOBS=8``. The commits after
``4696a32`` change documents, tests and make recipes only.

The run took 56 min 24 s with no other heavy job on the 15-core machine and
gave SIGNOFF PASS with ``--record`` at both levels, with 28 checks at the
slice and 29 at the top (clean checkout sign-off run record). The release
bars passed on the same layouts at commit ``7f97ab7``, with 29 checks at the
slice and 30 at the top (release 1.0 sign-off run record).
``signoff/pending`` was empty. The top's figures are compared with release
1.1's in section 4.2.

Release 1.0 is rebuilt, views included, by ``make`` at commit ``e8be92d``.

3 Release 1.0.1
===============

In release 1.0.1 (commit ``82377b3``) the hand-off timing views and
constraints were compared with sign-off timing at every port group of both
levels, at SS setup and FF hold, and the top's abstract was given uncovered
pins and routed out to. The release changes the hand-off views only. Its
layouts are those of release 1.0, and its view figures come from the clean
run at commit ``d862327`` (views check run record), which rebuilt the layouts
to the same final DEFs, netlists, databases and parasitics, byte for byte,
and GDS files that differ only in their date stamps.

Release 1.0.1 is rebuilt by ``make`` at commit ``82377b3``.

The hand-off views of both levels are the merged GDS, the LEF, Liberty at SS,
TT and FF, the final netlist with scan, the SPEF, and the SDC of modes
``func`` and ``shift``. ``make views`` writes them into
``build/views/ofb_slice/`` and ``build/views/ofb_top/``, and ``make
views-check`` checks them. The integration notes list each view and how it
must be used.

4 Release 1.1
=============

Release 1.1 is commit ``fb114c1``. It cut the top's hold buffers from 7,685
to 171, with a clock branch at each slice pin and hold repaired on the
extracted layout in a scripted ECO stage. Its figures come from the clean
sign-off run at commit ``dca4563``, whose scripts it holds unchanged.

4.1 Changes
-----------

The RTL, the constraints, the slices' layouts and the top's placement are
those of release 1.0. Only the top's layout flow changed, in two places.

- Clock tree. Each slice's clock pin and the registers that its ``rd_data``
  and ``st_*`` outputs reach (return repeater 1 and the status repeater,
  found by query) hang on one branch buffer at the slice's south edge, which
  the tree builder balances as a gate. Where the builder leaves a slice late
  against its branch, the leaf in front of the slice pin is taken out. The
  read return's worst hold path now shares 57% of its capture clock path
  (32% in release 1.0).
- Hold repair. No repair is made after the tree. After global routing only
  ends below -45 ps are repaired, beyond every difference between
  global-route and extracted hold measured on this design. A new ECO stage
  on the routed database then repairs hold to 4 ps and setup to 15 ps with
  extracted parasitics at both corners, routes and extracts again, and takes
  out each hold buffer that the extracted layout does not need.

4.2 Figures
-----------

The top's figures of both releases are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure (top)
     - Release 1.0
     - Release 1.1
   * - Hold buffers
     - 7,685 (5,851 on ``rd_data``, 1,496 on the tributary inputs)
     - 171 (0 on ``rd_data``, 11 on the tributary inputs, 150 on scan hops)
   * - Cells placed (sign-off)
     - 47,851
     - 40,675
   * - Cell area (sign-off)
     - 7,215.5 um2
     - 6,592.2 um2 (-8.6%)
   * - Wire length
     - 752,943 um
     - 744,389 um (-1.1%)
   * - Power, block with slices
     - 404.98 mW
     - 405.04 mW
   * - Power, ``ofb_slice``
     - 45.43 mW
     - 45.43 mW
   * - Flat setup SS / hold FF
     - +25.3 / +5.5 ps
     - +23.0 / +4.1 ps
   * - Sign-off setup / hold
     - +25.8 / +7.2 ps
     - +28.8 / +2.0 ps
   * - core_clk insertion SS, skew
     - 459.5 ps, 47.5 ps
     - 471.6 ps, 51.3 ps

Power did not fall. The removal of the hold buffers saved 1.73 mW of
combinational power, and the branch subtrees added 1.85 mW of clock power
(release 1.1 run record, section 4).

4.3 Sign-off and rebuild
------------------------

The following passed on the layouts of the clean sign-off run.

- ``ofb_slice`` and ``ofb_top`` gave SIGNOFF PASS in the clean sign-off run,
  each with ``--record``, and SIGNOFF PASS with ``--release`` on the same
  layouts in the clean run's clone at commit ``dca4563``, with 29 checks at
  the slice and 30 at the top (release 1.1 run record). ``signoff/pending``
  was empty.
- The project's own checks passed on those layouts: flat timing in both
  modes at SS and FF, clock insertion and skew, the scan flush through all
  40 chains, the four-state reset check, the floorplan and scan targets,
  outline, utilization and SLVT share, both equivalence jobs, the hand-off
  views and their check (with its runs on bad views), the floorplan figures
  and both frame buffer proofs.

The partition budgets and the floorplan note give the clock structure, the
hold buffers, the measured return latency of every slice and the clock
insertion delay.

Release 1.1 is rebuilt by ``make`` at commit ``9404f06``. Its whole sign-off,
``make signoff THREADS=8 SIGNOFF_JOBS=8``, took 75 min 24 s in the clean
sign-off run with no other heavy job on the 15-core machine. The landing
check took 17 min 28 s at ``dca4563``.

4.4 Open items
--------------

The items below were listed at release 1.1 and are still open.

- Of the 171 hold buffers, 18 would leave their path passing hold by more
  than 2 ps without them. Of these, 11 are on the tributary inputs, where
  the ECO stage times the slices through their Liberty view, which reads
  these inputs 6 to 9 ps below flat timing. The other 7 leave 2.2 to
  3.4 ps, under the ECO stage's single 4 ps margin.
- The top's power is unchanged (+0.06 mW), because the clock branches cost
  what the removed buffers saved. A trial without branches kept release
  1.0's clock power. Smaller cells on the branches' 62 delay stages saved
  0.6 mW in an estimate but moved the branches' arrivals, and were not
  carried further.
- The top's signed-off hold slack fell to +2.0 ps, on a scan hop from a
  repeater on the register tree into a repeater on a branch. The flow's own
  timing read it at +4.1 ps.
- The hop from return repeater 1 (on a branch) to repeater 2 (on the
  register tree) shares less clock path than before (29% against 52%), and
  its scan hops carry most of the remaining buffers.
- The SRAMs have typical views only, so their timing, power and the slice's
  drop are estimates.
- The Liberty views hold mode ``func`` only. Mode ``shift`` is timed on the
  top's netlist view, which the check compares with flat timing in both
  modes. TT was not compared. The views carry no reconvergence credit, so
  they read up to 26.2 ps (setup) and 17.7 ps (hold) less than sign-off at
  the outputs. At the inputs no view reads more than 3.4 ps above it. The
  Liberty views leave out the clock-crossing bounds.
- The slice's LEF keeps its whole-layer obstructions over its pins, since it
  is the abstract that the top was built with.
- The route-out check met the 0.16 um ``core_clk`` pin on M6 with a wire of
  its width, and the router's taper into it broke M6's rect-only rule once.
- The sign-off mutation draw leaves one top mutant alive, a write queue gate
  with its clock inverted (slice 5, entry 0, even half). It is proved
  unobservable under the room rule by induction on both clock edges
  (``make formal-mutant``, mutant proof run record). Section 6.3 gives the
  same gate's odd half.
- The top's ``rtl`` check proves all but one of 33,715 compare points
  (``u_xbar.word_total[1]`` rests on 20,000 random cycles), and the slice's
  leaves 92 of 9,010 to random cycles. The project's equivalence jobs prove
  both levels whole.
- The top's south region holds far less logic than its 2:1 outline gives it
  room for.

5 RTL freeze
============

The RTL is frozen at commit ``7002d30``. Its last change made the register
port drop an access that ``hresetn`` cuts (design review, row C5). From
there a change of function is made as an ECO on the frozen database.
Release 1.2 holds the first, the reload request (design review, row C6, and
specification, section 16). The ECO stage of release 1.1 repairs timing
only.

The outline and utilization below were measured by ``make outline`` on the
routed layouts of the release 1.1 clean run.

.. list-table::
   :header-rows: 1
   :widths: 12 28 30 15 15

   * - Level
     - Die
     - Core
     - Utilization outside macros
     - With macros
   * - ``ofb_slice``
     - 69.984 x 182.520 um (12,773 um2)
     - (0.000, 0.540) to (69.984, 181.980) um
     - 29.2%
     - 64.4%
   * - ``ofb_top``
     - 600.000 x 300.000 um (180,000 um2)
     - (0.540, 0.540) to (599.454, 299.430) um
     - 8.6%
     - 60.8%

6 Release 1.2
=============

Release 1.2 is commit ``2fff100``, which holds the records of the release
bars. It closes the holes that the bench listed in release 1.1, each by a
run or a proof, and fixes the fault that one of the new runs found, the
reload race, by an ECO of the routed top (release 1.2 run record). Both
levels were signed off with the release bars. The clean sign-off run used
the scripts of ``8568e1d``, and the release bars ran at ``e937e79``, whose
scripts are the same.

6.1 Changes
-----------

- Bench. The line model checks the issue edge of every word in every run.
  All words were exact, and a sequencer that issues one cycle later for
  every slice now fails all twelve runs. The test ports are checked in the
  core_reset run, on the RTL and both netlists, and an own run drives
  random ``scan_in``. The access in the first cycle after ``hresetn`` is
  checked in the ahb run.
- Own runs (``make bench-own``). These place a stimulus against internal
  events through a probe: a reset of each kind at every core edge of a
  switch's rise and fall, INJECT against commit and reload broadcasts, the
  status levels read at every ``hclk`` edge of their crossing, and the test
  ports.
- Metastability run (``make bench-meta``). Every synchronizer delivers each
  change on time or one edge late at random. On the frozen RTL it found the
  reload race (design review, row C6). The reload request and the core's
  reset status crossed separately, and one edge apart they started a reload
  of the old committed copy as the core entered reset, so a COMMIT accepted
  in that reset missed the reload and pending stayed high.
- ECO. The request rises only once the core is out of reset. The patch in
  ``eco/`` applies to a copy of the frozen RTL. ``make eco`` edits the
  routed release 1.1 top with two gates and seven rerouted nets, and
  ``signoff/ofb_top_eco.toml`` signs it off with a [frozen] table against
  the release 1.1 layout and the fault planted again.
- The odd half of write queue entry 0 with its clock inverted is proved
  unobservable (``make formal-mutant-odd``).

The clean run of release 1.2 (commit ``8568e1d``) rebuilt the layouts of
release 1.1, and its edited top gave the same timing, clock, scan, coverage
and mutant figures (section 7). Its cell area is 6,592.4 um2 and its wire
length 744,402 um. The release bars (``--release``, commit ``e937e79``, same
layouts) gave the same figures.

6.2 Sign-off and rebuild
------------------------

The following passed, and one check needed a second run.

- ``ofb_slice`` gave SIGNOFF PASS with ``--record`` in the clean run (28
  checks), on the layout of release 1.1.
- The edited top (``signoff/ofb_top_eco.toml``) gave SIGNOFF PASS with
  ``--record`` (31 checks, ``frozen``, ``equiv`` and the planted fault
  included). It was run again on the clean clone's build after its first
  run lost the ``faults`` check to a full disk.
- The project's own checks passed on the edited top, all in the clean
  clone's build: flat timing in both modes, clock insertion and skew, the
  scan flush through all 40 chains, the four-state reset check, targets and
  outline, the hand-off views and their check (with its runs on bad views),
  the floorplan figures, the three proofs, and the own runs and the
  metastability run with their checks on bad input.
- The release bars passed on the same layouts at commit ``e937e79``.
  ``ofb_slice`` gave SIGNOFF PASS with ``--release`` (29 checks) and the
  edited top SIGNOFF PASS with ``--release`` (32 checks), with every figure
  of record within its tolerance. ``signoff/pending`` does not exist.
- The floorplan note and the partition budgets hold the figures measured on
  the edited top. Two moved by 0.1 ps against release 1.1.

At release 1.2 ``make`` still builds release 1.1's layouts under
``build/top``, since the RTL in ``rtl/`` stays frozen, and ``make`` rebuilt
the same final DEF of both levels. The released top is built under
``build/top_eco``. Releases 1.0, 1.0.1 and 1.1 stay buildable (section 1).

The whole sign-off of release 1.2 is ``make signoff THREADS=8
SIGNOFF_JOBS=8``. It rebuilds both levels and the ECO, and runs the sign-off
command (slice, then the released top) and the project's own checks. Most
of its time is the top's DRC and mutants. On the 15-core machine shared
with other jobs it has taken 118 min, 86 of them the top's DRC. ``make
signoff SIGNOFF_FLAGS=--release`` runs the release bars instead of writing
the record. The landing check took 25 min 26 s on a clean clone at commit
``2fff100`` with no other job on the machine.

6.3 Open items
--------------

The items below are left by release 1.2, beside those of section 4.4.

- The odd half of the write queue gate of section 4.4 is proved unobservable
  too (``make formal-mutant-odd``), under a read rule (a read takes
  committed blocks only) that the sequencer's credit check gives and no
  proof on the top covers.
- The new runs leave the following open (top-level bench, section 7). The
  switch sweep samples four points between its windows. The metastability
  model delays a change by one edge at most and has no setup window, and
  some checks are widened under it. Counter reads are not placed against a
  broadcast. ``scan_in`` is held at 0 in the sign-off runs, so its lack of
  effect is shown at RTL only. The bench does not shift the chains, which
  the scan flush does on the netlists.
- The twelve sign-off runs took 41 s together in one run on a busy machine,
  above the 40 s that keeps gatesim and mutants quick, and 26.8 to 30.1 s in
  later runs (release bars: 28.1 s at the slice, 26.8 s at the top). The
  margin depends on the machine's load.

7 Targets and results of releases 1.1 and 1.2
=============================================

The figures below come from the clean sign-off run of release 1.1, a fresh
clone of commit ``dca4563`` with ``build/`` linked to an empty folder,
rebuilt from synthesis to GDS and signed off by one ``make signoff
THREADS=8 SIGNOFF_JOBS=8`` (release 1.1 run record). Release 1.2 gave the
same timing, clock, scan, coverage and mutant figures (section 6.1). Each
row names the check or target that made the figure. The compact derivative's
figures are in section 8.2.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - Target
     - Limit
     - Measured
     - Check
   * - Core clock
     - 1.5 GHz (666.667 ps), SS 0.63 V 100 C, 5% OCV
     - slice setup +40.4 ps, hold +6.9 ps; top setup +28.8 ps, hold
       +2.0 ps; flat across both levels: setup +23.0 ps (SS), hold +4.1 ps
       (FF), +9.0 ps (SS)
     - sign-off ``slack`` of each level; ``make flat-timing``
   * - Fabric clock ``hclk``
     - 500 MHz, asynchronous
     - met at every corner
     - top sign-off ``slack``
   * - Scan shift
     - 250 MHz, both clocks
     - flat setup +2037.5 ps, hold +4.1 ps
     - ``make flat-timing``; sign-off ``slack``, mode ``shift``
   * - Uncertainty
     - setup 20 ps, hold 8 ps
     - applied; sign-off ``sdc`` passes
     - both levels
   * - I/O budgets
     - trib 270 ps, line 330 ps, AHB 1.0 ns
     - sign-off ``sdc`` and ``constrained`` pass
     - both levels
   * - Return latency
     - at most 13 cycles, equal for every slice
     - 11 cycles for each of the 8 slices, spread 0
     - bench ``+test=workload``
   * - Line throughput per slice
     - at least 105.2581 Gb/s
     - 120.09 Gb/s (960.71 over 8). The bench's 1 ps step rounds the period
       to 666 ps, so the exact figure is 120.00.
     - bench ``+test=workload``
   * - Clock insertion
     - at most 650 ps to every flop and macro
     - 471.6 ps (SS), 331.5 ps (FF)
     - ``make clock-check``, ``make floorplan-figures``
   * - Clock skew
     - 60 ps in a partition, 120 ps over the design
     - 27.9 ps in a slice, 17.1 ps at the top, 51.3 ps over the design (SS)
     - ``make clock-check``
   * - Hold buffers in the top (release 1.1)
     - fewer than 1,500; none that its path passes without by over 2 ps
     - 171, of which 18 pass without by over 2 ps (section 4.4)
     - ``make floorplan-figures``
   * - Outline
     - top at most 180,000 um2, slice at most 12,774 um2
     - 180,000 um2 (600 x 300 um), 12,773 um2 (69.984 x 182.52 um)
     - sign-off ``goals``
   * - Starting utilization
     - 62% (partition)
     - 62.0%
     - ``make targets-slice``
   * - Channels between partitions
     - at most 12 um
     - 4.9 um, empty
     - ``make targets-top``
   * - SLVT share
     - at most 32% of cells
     - slice 4.9%, top 7.0%
     - ``make outline``
   * - Static IR drop
     - 3% per rail, split 0.8% slice and 2.2% top
     - slice 0.51% (an estimate, since the SRAMs have typical views only),
       top 0.97% (at the bump sites)
     - sign-off ``ir`` of each level
   * - Coverage
     - 90% of lines and branches
     - slice 100% and 100%, top 99.4% and 98.3%
     - sign-off ``coverage``
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - slice 30 of 30, 20 of 20; top 29 of 30, 20 of 20
     - sign-off ``mutants``
   * - Equivalence
     - final netlist equal to the RTL
     - both levels proved
     - ``make slice-equiv top-equiv``; sign-off ``equiv``, ``rtl``
   * - Cells
     - about 275,000 (estimate)
     - 7,654 per slice and 30,334 at the top at synthesis, about 91,600 in
       all, with ``SLICES`` = 8, the largest legal value
     - sign-off ``size``

8 Release 2.0
=============

Release 2.0 is commit ``8823f9b``. It brings the compact derivative, with
the slice reshaped at its area, signed off at both levels with every project
check, while release 1.2 is still rebuilt bit for bit. The derivative is a
second configuration of the same sources. It has the function, ports, edges, pin order, clocks, modes, layers and
targets of release 1.2 in a 530 x 265 um die (140,450 um2, 2:1, against the
goal of 145,000 um2) in place of 600 x 300 um (release 2.0 run record, and
specification, section 17). ``make signoff-compact`` builds and signs it off
in ``build/compact``, and ``make signoff`` still builds and signs off
release 1.2 in ``build/``, bit for bit. The clean sign-off run of release
2.0 built the layouts from commit ``32ac617``, and the release bars ran on
those layouts at ``f19e76f``, whose flow scripts are the same.

8.1 Changes
-----------

- Outline. The slice is reshaped at its area and 62% starting utilization to
  61.02 x 209.25 um (12,768 um2), at a pitch of 66.24 um. Pitch, origins and
  M7 straps lie on the 0.576 um grid (design review, row D2). The slice's
  macros stand at 0.3 of the free height from its south edge, which cleared
  its first global route of overflow.
- Crossbar. The derivative's first stage selects by half of the slice row
  (``compact/xbar_by_half.patch``, applied after ``eco/`` to its RTL copy),
  with the same two stages and latency. At the first global route of the
  top it routed with 3,533 edges over the router's reserve against 7,741
  for the frozen crossbar, and 1,497 nets crossed the centre against 1,734
  (design review, row D1).
- Clock. A branch is placed at each slice pin, without the leaf trim of
  release 1.2. It is the one structure of three trials that passed flat
  hold. The trim missed by 2.7 ps and the tree builder's own tree by 7.0 ps.
- Extraction. Hold is repaired on OpenROAD's RCX extraction, the one that
  sign-off uses. The layout tool's own extraction read the repeater hops up
  to 8 ps more optimistic. Port buffers are held at their pins, so that
  the timing views agree with sign-off at every port.

8.2 Figures
-----------

The derivative's figures come from its clean sign-off run, a fresh clone of
``32ac617`` built and signed off by ``make signoff-compact THREADS=8
SIGNOFF_JOBS=8`` with ``build/`` linked to an empty folder. They are given
below beside release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 30 24 26 20

   * - Figure
     - Release 1.2
     - Release 2.0
     - Check
   * - Die, top
     - 600 x 300 um, 180,000 um2
     - 530 x 265 um, 140,450 um2
     - sign-off ``goals``
   * - Die, slice
     - 69.984 x 182.52 um, 12,773 um2
     - 61.02 x 209.25 um, 12,768 um2
     - sign-off ``goals``
   * - Slice setup, hold (sign-off)
     - +40.4 ps, +6.9 ps
     - +58.0 ps, +9.6 ps
     - sign-off ``slack``
   * - Top setup, hold (sign-off)
     - +28.8 ps, +2.0 ps
     - +19.0 ps, +4.0 ps
     - sign-off ``slack``
   * - Flat setup (SS), hold (FF)
     - +23.0 ps, +4.1 ps
     - +18.3 ps, +4.1 ps (shift FF +3.3 ps)
     - ``make flat-timing``
   * - Clock insertion (SS), skew over the design
     - 471.6 ps, 51.3 ps
     - 487.1 ps, 46.4 ps (26.5 ps in a slice)
     - ``make clock-check``
   * - Hold buffers in the top
     - 171
     - 1,237
     - final DEF
   * - Static IR drop, slice and top
     - 0.51%, 0.97%
     - 0.62%, 1.23%
     - sign-off ``ir``
   * - Top cells at synthesis, cell area
     - 30,120, 6,592.4 um2
     - 26,402, 5,862.6 um2
     - sign-off ``size``
   * - Top wire length
     - 744,402 um
     - 571,205 um
     - sign-off ``routing``
   * - Power (workload), clock power
     - 405.04 mW, 10.73 mW
     - 398.91 mW, 9.86 mW
     - sign-off ``power``
   * - Return latency, spread; line rate per slice
     - 11, 0; 120.09 Gb/s
     - 11, 0; 120.09 Gb/s
     - bench ``+test=workload``
   * - Coverage, top
     - 99.37% lines, 98.33% branches
     - 99.37%, 98.33%
     - sign-off ``coverage``
   * - Mutants, top
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - sign-off ``mutants``
   * - SLVT share, slice and top
     - 4.9%, 7.0%
     - 14.9%, 6.5%
     - ``make outline``
   * - First global route, slice and top (edges over the reserve)
     - 35, 1,543
     - 0, 3,533
     - router's report

The derivative meets every target of section 7 within its own outline
goals. Against release 1.1's hold buffer row, it holds 1,237 buffers (under
1,500), and the 211 of them that their paths would pass without by over
2 ps are listed (section 8.5).

8.3 Sign-off
------------

The following passed. Section 8.5 gives what is not closed.

- ``ofb_slice_compact`` gave SIGNOFF PASS with ``--record`` in the clean run
  (28 checks), and ``ofb_top_compact`` SIGNOFF PASS with ``--record`` (30
  checks, ``levels``, ``equiv`` and the planted reload race included).
- Every project check of ``make signoff`` passed on the derivative in the
  same run: targets with the 0.576 um grid checks, outline, flat timing in
  ``func`` and ``shift``, the clock check, the scan flush through all chains,
  the four-state reset check, the views and the views check with its
  bad-view runs, the floorplan figures, the three proofs, and the own and
  metastability runs on the derivative's RTL. The landing check also runs
  ``targets-grid-bad``, which fails the grid checks on a slice moved 16 nm.
- The release bars passed on the same layouts at commit ``f19e76f``.
  ``ofb_slice_compact`` gave SIGNOFF PASS with ``--release`` (29 checks,
  669 s) and ``ofb_top_compact`` SIGNOFF PASS with ``--release`` (31 checks,
  ``record`` within its tolerances, 2,448 s). ``signoff/pending`` does not
  exist.
- Release 1.2 was rebuilt bit for bit at ``32ac617`` (the final DEFs and
  netlists of both levels and of the edited top), and ``signoff run --only
  lock,design,bench`` passed on its configurations with the locked bench.
- The choices rest on recorded runs: the crossbar (first global route of
  both), the clock structure (three trials to the ECO stage, timed flat),
  the slice's split of its rows (first global route over placement draws)
  and the extraction (sign-off's SPEF read by the layout tool).

8.4 Rebuild
-----------

``make CONFIG=compact`` builds the derivative in ``build/compact`` with every
target of ``make``. Its whole sign-off, ``make signoff-compact THREADS=8
SIGNOFF_JOBS=8``, took 83 min in its clean run, on the 15-core machine shared
with trial builds and, for its last 20 minutes, with a landing check.

From release 2.0 the landing check also builds the derivative's slice to its
views and its top to placement. It runs the early sign-off of both, the
floorplan and scan target checks on them with the grid check's failing run,
and the sign-off command's ``lock``, ``design``, ``bench``, ``coverage`` and
``mutants`` on the derivative's top. It took 37 min 16 s at ``2cf7388``,
beside the release bars of the derivative, and 35 min 37 s on a clean clone
at ``07615d4``, the last commit that changes a script, with an empty
``HOME`` and no other job on the machine.

8.5 Open items
--------------

The items below stay open for release 2.0 (release 2.0 run record, section
12).

- 211 of the top's 1,237 hold buffers would leave their path passing by over
  2 ps. They are listed beside the release 2.0 run record.
- 1,497 nets still cross the top's centre, since both crossbars' first
  stages are placed in the middle third. The top's first global route has
  3,533 edges over the router's reserve, and the top routes clean.
- The slice's first route is clean at the flow's placement draw and had one
  edge over at each of two other draws.
- The outline tries and the extraction comparison were session runs, and
  their figures are quoted as measured.
- The open items of release 1.2 stand for the derivative too.

9 Release 2.1
=============

Release 2.1 is the compact derivative of release 2.0 with its top rebuilt
by the same scripts and four changed outline settings (release 2.1 run
record, section 1). Its function, ports, pins, outline, clocks, modes, targets and
sign-off limits are those of release 2.0, and its slice is release 2.0's,
equal in final DEF and netlist. It is rebuilt by ``make CONFIG=compact``
(``make signoff-compact``) at its commit; release 2.0 is rebuilt at
``58d713a``.

9.1 Changes
-----------

The changes are listed below, each with the section of the specification
that derives it.

- Hold repair in the ECO stage to 1.0 ps on the top's own paths and to
  6.0 ps through the slices' views and from the scan inputs, in place of
  4.0 ps on every path (section 17.6).
- Each slice's clock pin balanced on the extracted layout between the hold
  of its inputs and of its outputs, by the master of its leaf or no leaf
  (section 17.6). Six slices lose their leaf.
- The registers on the slices' clock branches close each top scan chain,
  and the ECO stage times the hold of the slices' scan inputs (section
  17.6).
- Placement regions for the crossbar's sides were tried and are not used
  (section 17.4).
- The landing check routes every level of both configurations and runs its
  recipes side by side (landing check record, section 4).
- The README was cut to a page, and the release history moved here.

9.2 Figures
-----------

The figures below come from the clean sign-off run of commit ``3259cc4``
and the release bars (release 2.1 run record, sections 6 and 7).

==============================================  ==========================  ==========================
Figure                                          Release 2.0                 Release 2.1
==============================================  ==========================  ==========================
hold buffers in the top                         1,237 (211 over 2 ps)       317 (5 over 2 ps)
top setup, hold (sign-off)                      +19.0, +4.0 ps              +55.8, +1.2 ps
flat setup SS, hold FF                          +18.3, +4.1 ps              +49.8, +0.7 ps
clock power, total power (workload)             9.86, 398.91 mW             9.69, 398.74 mW
first global route, edges over the reserve      3,533                       3,434
nets across the centre cut                      1,497                       1,467
landing check                                   35 min 37 s                 14 min 36 s
==============================================  ==========================  ==========================

9.3 Still open
--------------

The items below stay open for release 2.1 (release 2.1 run record,
section 10).

- 5 of the top's 317 hold buffers would leave their path passing by over
  2 ps. The 292 on the tributary inputs are needed.
- The top's first global route has 3,434 edges over the router's reserve
  (aim 1,543) and 1,467 nets cross the centre cut (aim 900).
- The top's sign-off hold is +1.2 ps and its flat hold +0.7 ps.
- The open items of release 2.0 and release 1.2 stand, but for the hold
  buffers and the landing check.

10 Release 3.0
==============

Release 3.0 is the compact derivative of release 2.1 closed at a core clock
of 1.7 GHz (588.235 ps), with the derivative's RTL, outline, pins, modes and
testbench (specification, section 18, and release 3.0 run record). Its
limits are the derivative's with ``core_clk`` at 0.588235 ns and the
SRAMs' power for the grid analysis scaled to 3.4 and 1.1333 mW. It is built
by ``make CONFIG=fast`` (``make signoff-fast``) in ``build/fast``.
Releases 1.2 and 2.1 still rebuild bit for bit.

10.1 Changes
------------

- The constraints of both levels take the core period from the
  configuration, and the slice's south and test budgets follow it as half
  and 40% of the period (section 18.2).
- The slice's ECO stage repairs the last setup misses on the extracted
  layout. Without it the slice's syndrome and correction stages missed by
  21.7 ps (section 18.3, design review row S3).
- The top's placement pads the crossbar's first stage and its select logic
  by 6 sites a side, which halved the first global route's overflow.
- The own bench runs take the configuration's period. Three runs that miss
  on the bench's assumption of the 1.5 GHz clock ratio are listed in
  ``tb/pending`` and must fail as listed, and two runs cover two of those
  crossings at the grade.
- No RTL change was needed. Every boundary group met setup from the first
  build, so no register copy was made (design review rows S1 and S2).

10.2 Figures
------------

The figures below come from the clean sign-off run of commit ``ac9f2f2``
and the release bars on its layouts (release 3.0 run record, sections 5, 6
and 8).

==============================================  ==========================  ==========================
Figure                                          Release 2.1 (1.5 GHz)       Release 3.0 (1.7 GHz)
==============================================  ==========================  ==========================
slice setup, hold (sign-off)                    +58.0, +9.6 ps              +14.4, +10.5 ps
top setup, hold (sign-off)                      +55.8, +1.2 ps              +21.8, +1.7 ps
flat setup SS, hold FF                          +49.8, +0.7 ps              +5.9, +1.3 ps
hold buffers in the top                         317 (5 over 2 ps)           34 (1 over 2 ps)
clock power, total power (workload)             9.69, 398.74 mW             11.26, 455.31 mW
first global route, edges over the reserve      3,434                       2,155
nets across the centre cut                      1,467                       1,468
landing check (no other job)                    14 min 36 s                 14 min 0 s
==============================================  ==========================  ==========================

10.3 Still open
---------------

The items below stay open for release 3.0 (release 3.0 run record,
section 9).

- Three own bench runs miss at 1.7 GHz on the bench's clock ratio
  (``tb/pending``); the status crossing's last two phase bins are reached
  by no run at the grade.
- The top's first global route has 2,155 edges over the router's reserve
  (aim 1,543) and 1,468 nets cross the centre cut (aim 900), after three
  attempts.
- 1 of the top's 34 hold buffers would leave its path passing by 4.1 ps.
- The top's sign-off hold is +1.7 ps, flat FF hold +1.3 ps and flat setup
  +5.9 ps, all met but thin.
- The open items of release 2.1 stand, but for the hold buffers.

11 Release 3.1
==============

Release 3.1 is the 1.7 GHz grade of release 3.0 with spare cells in its
base layers at both levels (the base), and its first metal-only revision
(specification, section 19, and release 3.1 run record). The base is built
by ``make CONFIG=spare`` in ``build/spare`` and the revision by ``make
CONFIG=spare metal`` in ``build/spare/metal``; ``make signoff-spare`` signs
off both. Releases 1.2, 2.1 and 3.0 still rebuild bit for bit, which the
landing check now compares with their records (``make release-hashes``).

11.1 Changes
------------

- 40 groups of 16 spare cells at the top and 8 in each slice, placed where
  the logic is after the first global placement, with their flops on their
  domain's leaf and scan chain and their gates kept from every repair. The
  lists of the spares are generated from the final databases
  (``doc/spares/``).
- Revision 1: ID bits 15:8 read 0x01, and INJECT bit 27 sends the word to
  every slice. It is made on 11 spare gates in 5 groups, wired on M2 to M5
  with every other net of the base held, and changes the masks of M2 to M5
  and V1 to V4 only. Its patches stand in ``eco/metal``, which no other
  configuration reads (design review row M1).
- The findings of release 3.0 are closed by trial: the crossbar padding
  does not explain the clock power above the clock ratio, which follows
  the tree builder's buffer sizing; the repair trials run from committed
  scripts; the power is split into internal, switching and leakage by
  ``make power-split``.

11.2 Figures
------------

The figures below come from the clean sign-off run of commit ``b1cd3aa``
(the revision's part at ``1964e57``) and the release bars on its layouts
(release 3.1 run record, sections 7 and 8).

==============================================  ==========================  ==========================
Figure                                          Release 3.0                 Release 3.1
==============================================  ==========================  ==========================
slice setup, hold (sign-off)                    +14.4, +10.5 ps             +7.6, +10.1 ps
top setup, hold (sign-off)                      +21.8, +1.7 ps              base +14.9, +1.2 ps;
                                                                            revision +14.6, +1.2 ps
flat setup SS, hold FF                          +5.9, +1.3 ps               +7.6, +1.2 ps (both)
spare cells, top and each slice                 none                        640 and 128
hold buffers in the top                         34 (1 over 2 ps)            56 (2 over 2 ps)
clock power, total power (workload)             11.26, 455.31 mW            11.48, 454.87 mW
first global route, edges over the reserve      2,155                       2,511
nets across the centre cut                      1,468                       1,424
revision: cells changed, nets rerouted, masks   -                           0, 25, 8 (M2 to M5, V1 to V4)
landing check                                   14 min 0 s (alone)          17 min 36 s (mostly alone)
==============================================  ==========================  ==========================

11.3 Still open
---------------

The items below stay open for release 3.1 (release 3.1 run record,
section 10).

- The spare groups raise the top's first global route overflow from 2,155
  to 2,511 edges; keeping them out of the centre lowered it to 2,352 but
  failed flat setup by 12.7 ps, and stretching them along their rows gave
  2,470. The routing aims of release 3.0 stay missed.
- 2 of the base top's 56 hold buffers would leave their paths passing by
  3.1 and 2.5 ps without them.
- The slice's setup at sign-off is +7.6 ps (release 3.0: +14.4 ps), and
  the top's FF hold +1.2 ps flat, both met.
- One slice spare group stands in two halves 8 um apart.
- Revision 1 uses 11 gates in 5 groups. The plan's single shared term in
  front of the eight ``cfg_valid`` flops missed setup by 31 ps and was not
  used.
- Two of release 3.0's slice trial rows (the "higher effort" row and the
  port columns) do not reproduce, and the top built on the strong slice has
  no script.
- The open items of release 3.0 stand, but for the clock power's cause,
  which is now measured.

12 Releases 1.2.1, 2.1.1, 3.0.1 and 3.1.1
=========================================

Releases 1.2.1, 2.1.1, 3.0.1 and 3.1.1 are releases 1.2, 2.1, 3.0 and the
base of 3.1 with two faults of the register port's reset handling mended in
the RTL (design review, findings P1 and P2, and run record of releases
1.2.1 to 3.1.1). Each top is laid out afresh from that RTL with its
configuration's scripts, and each slice equals its release's in final DEF
and netlist. They are built by ``make``, ``make CONFIG=compact``,
``CONFIG=fast`` and ``CONFIG=spare``, and signed off by ``make signoff``,
``signoff-compact``, ``signoff-fast`` and ``signoff-spare``.

12.1 Changes
------------

- STATUS pending stays 1 through a core reset that cuts a commit's switch,
  and falls once the register file sees the reload after the reset clear
  the busy level; a COMMIT written during the reset gets ERROR (interfaces,
  section 5.3). The agent's busy level has no reset.
- An address phase that the port holds at a reset edge is ended there,
  with OKAY, unless it was loaded at the edge before. Only phases of the
  two edges after ``hresetn`` rises are held through the reset, a read
  captured while the synchronized reset is active and the pin is low
  returns the reset value, and no power-up state of the capture flops holds
  ``hreadyout`` low or makes an access (interfaces, section 4.2).
- ``rtl/`` takes in the reload request change of release 1.2's ECO. Every
  configuration builds both levels from ``rtl/`` and its own patches, and
  the 1.5 GHz top is signed off as ``ofb_top``. The ECO's make file, patch
  and script are in ``eco/release_1_2/``, and the metal revision's in
  ``eco/metal/`` and ``flow/metal/``, outside the build and the landing
  check.
- Two runs on a copy of the locked bench (``make bench-resets``), failing on
  planted faults of both kinds (``make bench-resets-bad`` and sign-off's
  ``faults``).
- Flat timing reads the parasitics before the constraints, as sign-off
  does, so that the port budgets' reference pin is chosen on extracted
  clock arrivals.
- Layout settings: the 1.5 GHz top balances its slice pins by the leaf's
  master, times its scan inputs' hold and keeps 12 ps more hold margin at
  the slice boundary; the compact top keeps 10 ps there; the grade's top
  closes a band along the die's edge to wires on M2, M3, M6 and M7 and
  sizes setup to 25 ps in the ECO stage; the spare base's top keeps 10 ps at
  the boundary and repairs setup at strong effort in the ECO stage.
- The interface states the register port's answers that it left open: the
  wait state before an ERROR, unlisted addresses, reads of INJECT, and
  INJECT's bit indexes.

12.2 Figures
------------

The figures below come from the clean sign-off runs of releases 1.2.1 to
3.1.1 (run record of releases 1.2.1 to 3.1.1, section 4), against those of
the releases that they mend. The release bars were not run on these
layouts.

====================================  ===========================  ===========================  ===========================  ===========================
Figure                                1.2 / 1.2.1                  2.1 / 2.1.1                  3.0 / 3.0.1                  3.1 base / 3.1.1
====================================  ===========================  ===========================  ===========================  ===========================
top setup, hold (sign-off)            +28.8, +2.0 / +26.5, +0.6    +55.8, +1.2 / +30.4, +1.1    +21.8, +1.7 / +19.5, +1.4    +14.9, +1.2 / +13.0, +1.4
flat setup SS, hold FF                +23.0, +4.1 / +22.4, +4.2    +49.8, +0.7 / +30.1, +1.2    +5.9, +1.3 / +5.9, +1.4      +7.6, +1.2 / +7.6, +1.3
hold buffers in the top               171 / 378                    317 / 162                    34 / 145                     56 / 162
clock insertion SS (max)              471.6 / 499.0 ps             475.9 / 475.0 ps             473.2 / 479.9 ps             488.6 / 484.4 ps
skew over the design (SS)             51.3 / 45.6 ps               48.1 / 42.8 ps               50.2 / 34.2 ps               46.4 / 45.8 ps
total power (workload)                405.04 / 405.90 mW           398.74 / 398.74 mW           455.31 / 453.85 mW           454.87 / 454.23 mW
====================================  ===========================  ===========================  ===========================  ===========================

The slices are those of the releases mended, with the same sign-off
figures.

12.3 Releases that keep the faults
----------------------------------

Releases 1.2, 2.1, 3.0 and 3.1, with 3.1's metal revision 1, keep both
faults: STATUS pending falls during a core reset that cuts a switch, so a
COMMIT written then gets OKAY, and a power-up state can hold ``hreadyout``
low through ``hresetn`` where ``hready`` is the port's own, and then make
an access that no master started. They are rebuilt at commit ``0d043da``,
where release 1.2's ECO and revision 1 last run. Revision 1 was made on the
names of release 3.1's base netlist and has no counterpart on the base of
release 3.1.1.

12.4 Still open
---------------

- The register port ends the first access after ``hresetn`` rises as one
  captured while the pin was low, with the reset value, where the reset
  synchronizer takes the rise one edge late (interfaces, section 4.2). Four
  metastability runs are listed misses for it. Closed in releases 1.2.2 to
  3.1.2 (section 13).
- One register port reset run is a listed miss: a power-up read of MAP[3]
  returns the flops' power-up data, since such a phase ends at the first
  reset edge, before the registers are reset. The interface leaves that
  data undefined.
- The wider hold margins at the slice boundary leave many hold buffers that
  their paths would pass without by over 2 ps: 261 in 1.2.1, 37 in
  2.1.1, 29 in 3.0.1 and 143 in 3.1.1. Release 2.1.1's 162 buffers meet
  release 2.1's aim of at most 400; the grade's count rose from 34 to 145.
- The first global route of every derivative top stays over release 3.0's
  aims of 1,543 edges and 900 nets across the centre (2.1.1: 3,142 and
  1,511; 3.0.1: 2,019 and 1,526; 3.1.1: 2,236 and 1,525).
- The top setup margin at sign-off fell from +55.8 to +30.4 ps in the
  compact derivative and from +28.8 to +26.5 ps at 1.5 GHz; the spare
  base's slice keeps +7.6 ps and its top +13.0 ps.
- The release bars were not run on the new layouts.
- The open items of releases 1.2 to 3.1 stand, but for those of the metal
  revision, which is not carried forward.

13 Releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2
=========================================

Releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2 are releases 1.2.1, 2.1.1, 3.0.1
and 3.1.1 with one change to the register port's RTL (design review,
finding P3, and run record of releases 1.2.2 to 3.1.2). Each top is laid
out afresh, and each slice equals its release's in final DEF and netlist.
They are built by ``make``, ``make CONFIG=compact``, ``CONFIG=fast`` and
``CONFIG=spare``, and signed off by ``make signoff``, ``signoff-compact``,
``signoff-fast`` and ``signoff-spare``.

13.1 Changes
------------

- An address phase captured while the synchronized reset is active is
  retired at the third reset edge after its capture, not the second, by a
  two-bit count of the edges with ``hready`` low. Where the reset
  synchronizer takes ``hresetn``'s rise one edge late, the first access
  after the rise is now held and completed, not ended with the reset value
  (interfaces, section 4.2). A power-up value still ends by the third edge
  with the pin low. A phase captured at the last edge with the pin low is
  held and completed, unless the rise is taken late.
- All 46 metastability runs pass with no listed miss, and ``make
  bench-meta-fault`` shows two of them failing on the second-edge rule.
- Layout settings: the 1.5 GHz top closes each top scan chain with the
  registers on the slices' clock branches, as the derivative does; the
  grade's top keeps 13 ps of hold margin at the slice boundary in place of
  5 ps; the spare base's top keeps 5 ps in place of 10 ps.

13.2 Figures
------------

The figures below come from the clean sign-off runs of releases 1.2.2 to
3.1.2 (run record of releases 1.2.2 to 3.1.2, section 4), against those of
releases 1.2.1 to 3.1.1. The release bars were not run on these layouts.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - 1.2.1 / 1.2.2
     - 2.1.1 / 2.1.2
     - 3.0.1 / 3.0.2
     - 3.1.1 / 3.1.2
   * - top setup, hold (sign-off), ps
     - +26.5, +0.6 / +24.9, +1.8
     - +30.4, +1.1 / +23.3, +1.2
     - +19.5, +1.4 / +18.7, +1.1
     - +13.0, +1.4 / +13.2, +1.2
   * - flat setup SS, hold FF, ps
     - +22.4, +4.2 / +16.3, +4.6
     - +30.1, +1.2 / +23.3, +1.2
     - +5.9, +1.4 / +6.0, +1.1
     - +7.6, +1.3 / +7.6, +0.7
   * - hold buffers in the top
     - 378 / 180
     - 162 / 582
     - 145 / 986
     - 162 / 251
   * - clock insertion SS (max), ps
     - 499.0 / 472.2
     - 475.0 / 493.5
     - 479.9 / 487.3
     - 484.4 / 489.7
   * - skew over the design (SS), ps
     - 45.6 / 46.3
     - 42.8 / 45.3
     - 34.2 / 51.5
     - 45.8 / 63.5
   * - total power (workload), mW
     - 405.90 / 405.48
     - 398.74 / 399.44
     - 453.85 / 454.64
     - 454.23 / 453.58

The slices are those of the releases before, with the same sign-off
figures.

13.3 Releases 1.2.1 to 3.1.1
----------------------------

Releases 1.2.1, 2.1.1, 3.0.1 and 3.1.1 keep the fault of section 13.1.
They rebuild bit for bit at commit ``ae1750d``, whose release hash table
holds their records.

13.4 Still open
---------------

- Hold buffers: the grade's top holds 986, over the 400 that release 2.1
  aimed at, since its boundary margin rose from 5 to 13 ps (run record of releases 1.2.2 to 3.1.2, section 3.2);
  the compact top holds 582 on release 2.1.1's settings, against 162 in
  2.1.1. Buffers that their path would pass without by over 2 ps:
  94 of 180 in 1.2.2, 24 of 582 in 2.1.2, 50 of 986 in 3.0.2 and
  3 of 251 in 3.1.2.
- One reset run is a listed miss, as in releases 1.2.1 to 3.1.1:
  ``power_up_alone_map_read`` reads the flops' power-up data.
- Thin margins, all met: top hold at sign-off +1.8 ps at 1.5 GHz and +1.1
  to +1.2 ps in the derivative family, flat FF hold +0.7 ps in the spare
  base.
- The first global route of every top stays over release 3.0's aim of
  1,543 edges; the 1.5 GHz top's rose from 1,624 to 3,923 edges, a
  rise whose cause was not looked into. The nets across the centre were
  not counted.
- The ECO stage counts the port budgets from the top's own registers and
  flat timing from every register, so the boundary margins and the grade's
  setup target stand in for that difference; the stage does not time the
  flat reference itself.
- The release bars were not run on these layouts.
