..
   ============================================================================
   release_1_1.rst : release 1.1, clock branches and hold repair on the
   extracted top
   ============================================================================

=============================================
Release 1.1: hold repaired at its cause
=============================================

1 Cause
=======

Release 1.0's top held 7,685 hold buffers, 5,851 of them on ``rd_data``
between the slices and return repeater 1 and 1,496 on the tributary inputs
(floorplan note of release 1.0, section 10). Two causes were proposed: the
clock paths of a slice's output registers and of its repeater part a third of
the way down the tree, so the derates act on most of both; and hold was
repaired on estimated parasitics with a 10 ps margin.

The second cause dominates. On release 1.0's layout (``e8be92d``), read again
with this release's figures script, every one of the 7,685 buffers could be
taken out alone with its path still meeting hold at FF and SS; 7,684 of them
would leave more than 2 ps (section 5). The stage logs of release 1.0 show
where they came from. At global routing the top's repair read the read
return at return repeater 1 of slice 4 with a late capture clock of 378.4 ps
at FF, and -15.4 ps of slack; the placement estimate of the same database
read 332.6 ps and +34.8 ps. For return repeater 1 of bit 164 of slice 2,
global routing read the capture clock at 375.5 ps and flat timing of the
extracted layout at 313.9 ps, 61.6 ps earlier. With the 10 ps margin on top,
that repair put in 6,054 of the buffers. Global-route parasitics, as section 2 shows, misjudge hold by
tens of ps in either direction on this design.

The first cause is real but small. The slice's own tree, about 100 ps at FF
from its pin to its output registers, can never be shared, and the repeaters
must be clocked as late as those registers; so the clock path that a slice and
its repeaters can share ends near the slice pin, and the reconvergence credit
can grow by about a tenth of the stretch gained, some 6 to 9 ps at FF.

2 Hold at global routing against extraction
===========================================

For each hold end within 20 ps of failing at global routing (the database
after the global-route repair, routed globally again, parasitics estimated
from the global routes), its slack at FF was compared with the same end's on
the extracted layout before the ECO stage (``eco_0.spef``), in sessions of
the layout flow's own timing.

======================================  ==============  =================
Layout                                  Trial A         Release 1.1
======================================  ==============  =================
Tree                                    builder's own   slice branches
Ends within 20 ps at global routing     3,242           2,662
Extracted less global-route slack, min  -7.6            -18.6
Same, 5th percentile                    -0.5            -7.5
Same, median                            +11.5           +4.5
Same, max                               +40.7           +23.6
Worst end at global routing             -29.8           -29.9
Worst end extracted                     -4.7            -22.9
Ends below 0 ps extracted               3               47
======================================  ==============  =================

Trial A is section 3's first trial. On it no end that global routing read
below -30 ps existed, and the three ends that missed once extracted had read
-29.8 to -5.8 ps there. With the branches, global routing reads some ends up
to 18.6 ps better than extraction does: 47 ends miss once extracted, some of
which read +12.3 ps at global routing. A margin at global routing therefore
cannot separate real misses from estimate noise, and the flow repairs there
only ends below -45 ps, beyond every difference seen, to -45 ps. There were
none. The rest is repaired on the extracted layout.

The tool's setup repair at the clock tree and global-route stages mends hold
that its own moves break, with no margin of the flow's: it put in 4 buffers
after the tree and 29 after global routing (stage logs). The ECO stage's last
step takes out those that the extracted layout does not need.

3 Clock structure trials
========================

Each trial below ran the top from release 1.0's placement database (which
this release leaves unchanged) through the tree, routing, the ECO stage and
the final stage, in a folder of its own, and was timed flat (``make
flat-timing clock-check`` with ``FLAT_TOP_BUILD`` set to it). Hold buffers
are counted in the final DEF. Slacks are flat, in ps; insertion and skew are
core_clk's at SS over the design.

The trials and the measurements of sections 2 and 4 that are not ``make``
targets (global-route against extracted hold, static-activity power) were
run from session scripts outside the repository, which ``make`` does not
rebuild; their figures are quoted here as measured.

Trials A to F used an ECO stage that repaired hold once to 4 ps at both
corners, with no setup repair and no removal, after a global-route hold
repair to -30 ps in which the tool also padded ends that met that margin.

=====  ====================================================  ============  =====  =======  =======  =========  ======
Trial  Clock structure                                       Hold buffers  Setup  Hold FF  Hold SS  Insertion  Skew
=====  ====================================================  ============  =====  =======  =======  =========  ======
A      tree builder's own (as release 1.0)                   67            +16.4  +4.4     +6.3     459.7      46.0
B      branch per slice: pin and the 282 registers that its  483           +24.6  +4.3     +9.0     487.1      54.7
       outputs reach
B2     B, each slice pin moved from its leaf onto the        1,096         -0.8   -10.2    +9.0     --         --
       branch net
B3     B, the registers behind a second buffer of their own  446           +20.7  +3.6     +9.0     486.4      51.1
C      A, each slice pin moved onto its repeaters' subtree   9,797         -219   -116.5   +8.1     --         --
       at the depth of its own leaf
D      A, each slice's leaf moved onto its repeaters'        2,913         -47.5  -43.1    -10.7    --         --
       level-5 buffer
E      B, the leaf taken out where a slice comes more than   219           +9.7   +4.1     +9.0     470.7      51.4
       12 ps late against its branch's registers
F      E with the whole return pipe of each slice (541       947           +22.0  +4.1     +8.9     508.5      46.8
       registers) on its branch
=====  ====================================================  ============  =====  =======  =======  =========  ======

What the trials showed:

- B shares the clock path to the branch, but the builder hung each slice pin
  behind a leaf of its branch and balanced seven of the eight slices 6 to
  24 ps late against their repeaters (by the slice view's insertion at SS).
  The slices' input registers then came late against the tributary ports'
  budgets, which count from the mean clock arrival, and about 250 of the 483
  buffers went on ``trib_data``.
- B2 moved every slice early instead. Flat timing then failed hold by
  10.2 ps at ports that the ECO stage read as met: flat timing counts the
  port budgets from the mean arrival of all registers, slices included,
  while the flow counts them from the top's own registers, and the two means
  parted.
- C and D hung slice pins on the repeaters' subtrees. In the builder's tree
  every slice's repeaters share one subtree to level 5 and beyond, so all
  eight pins landed on one buffer, and timing broke.
- E trims only the slices that come late, by the estimate that the trim
  script can make before routing, and cut the buffers of B by 264. Its
  remaining buffers sit on the scan hops between repeater 1, now on a
  branch, and repeater 2, on the register tree.
- F puts repeater 2 and the request repeater on the branch too. The branch
  subtrees then grew later than the rest of the tree (insertion 508.5 ps),
  and the buffers rose to 947.
- A, with no branch, needs the fewest buffers of all once hold is repaired
  on the extracted layout. The branch costs buffers on the scan hops of the
  return pipe and some setup margin, and gives the read return 14 ps more
  hold margin at its worst bit (section 4).

The release keeps E's structure, since the clock branch at each slice pin is
what the release asks of the clock tree, and all targets are met with it.
Three steps were added to the ECO stage in trials R1 to R3, run with E's
clock script:

=====  ================================================================  ============  =====  =======
Trial  Change                                                            Hold buffers  Setup  Hold FF
=====  ================================================================  ============  =====  =======
R1     global-route hold repair pads only the ends below its margin      191           +8.3   +4.2
R2     R1, and the ECO stage repairs setup to 15 ps where extraction     191           +23.0  +4.2
       leaves less
R3     R2, global-route margin -45 ps, hold buffers that the extracted   171           +23.0  +4.1
       layout does not need taken out
=====  ================================================================  ============  =====  =======

R3 ran at 4 threads. ``make`` at commit ``03a3176``, whose scripts do the
same, gave the same final DEF at 8 threads (first 16 digits of SHA-256
``bb8af8ccbb84ab73``).

4 Before and after
==================

Release 1.0 is the layout of the clean sign-off run at ``4696a32``, which
``make`` at ``e8be92d`` rebuilds; release 1.1 is the clean sign-off run of
section 6. The power and area figures are sign-off's (``placement``,
``routing`` and ``power`` of the top, on the same simulated workload of
32,755.878 ns at the typical corner, the slices counted at their own run's
figure); flat slack is ``make flat-timing``; clock figures are ``make
clock-check``; hold buffers are ``make floorplan-figures``.

========================================  =================  =================
Figure                                    Release 1.0        Release 1.1
========================================  =================  =================
Hold buffers in the top                   7,685              171
- tributary inputs and ``trib_ready``     1,496              11
- read return (``rd_data``)               5,851              0
- status (``st_*``)                       87                 0
- return repeaters and crossbar           22                 10
- line output                             6                  0
- scan hops and scan ports                219                150
- other top registers                     4                  0
Clock buffers of ``core_clk`` and         265                402, of which 187
``hclk`` in the top                                          below the slice
                                                             branches
Top cells placed (sign-off)               47,851             40,675
Top cell area (sign-off), um2             7,215.5            6,592.2 (-8.6%)
Top wire length, um                       752,943            744,389 (-1.1%)
Top vias                                  557,723            535,532
Power of the block, mW                    404.98             405.04 (+0.01%)
- of it the slices' own, mW               8 x 45.43          8 x 45.43
- clock network, mW                       8.89               10.73
- combinational cells, mW                 11.12              9.39
- sequential cells, mW                    21.54              21.47
- leakage, mW                             0.086              0.068
Power of ``ofb_slice``, mW                45.43              45.43 (layout
                                                             unchanged)
Flat setup at SS, ``func``, ps            +25.3              +23.0
Flat hold at FF, ps                       +5.5               +4.1
Flat hold at SS, ps                       +9.0               +9.0
Flat setup at SS, ``shift``, ps           +1935.3            +2037.5
Sign-off setup, top, ps                   +25.8              +28.8
Sign-off hold, top, ps                    +7.2               +2.0
core_clk insertion, SS / FF, ps           459.5 / 324.6      471.6 / 331.5
core_clk skew over the design, SS, ps     47.5               51.3
Largest skew in a partition, SS, ps       27.9 (slice)       27.9 (slice)
``hclk`` skew, SS, ps                     4.4                7.9
========================================  =================  =================

The slices' layout is byte for byte that of release 1.0, and so is the top's
placement database: the stages from synthesis to placement saw no change.

Power did not fall. The hold buffers' removal took 1.73 mW off the
combinational cells, but the clock network of the top rose by 1.85 mW: the
eight branch subtrees hold 179 clock buffers, 62 of them fanout-one stages
that delay each slice's repeaters by the depth of the slice's own tree.
Sessions of the flow's timing with one static activity for every net
(``report_power`` at SS) read the clock network of release 1.0 at 7.63 mW,
of trial A at 7.62 mW and of release 1.1 at 9.41 mW. With every fanout-one
stage of the branches swapped to ``BUFx4f_ASAP7_75t_SL``, the same session
read 8.78 mW, but the branches' arrivals moved by -26 to +10 ps, which the
flow would have to balance again; this was not carried further.

The signed-off hold slack of the top fell from +7.2 to +2.0 ps. Its worst
end is a scan hop from return repeater 2 of slice 7 (on the register tree)
into the status repeater of slice 5 (on its branch). The ECO stage left it
at +4.1 ps in the flow's timing; sign-off, with its own extraction, reads
2.1 ps less.

The clock paths at the slice boundary, for the worst hold path of each
interface (floorplan note, section 10.1), were these. Release 1.0's worst
paths carried hold buffers, so its hold slack includes their chains; without
them its worst read return bit kept +2.8 ps at FF.

=======================================================  =====================  =====================
Interface (FF)                                           Release 1.0            Release 1.1
=======================================================  =====================  =====================
tributary inputs: shared, derated gap, hold slack        none, 16.6, +37.0      none, 46.3, +9.8
read return: shared, gap less credit, hold slack         32%, 21.8, +24.4       57%, 26.1, +17.2
status: shared, gap less credit, hold slack              46%, 24.7, +44.5       54%, 18.8, +37.9
repeater 1 to 2: shared, gap less credit, hold slack     52%, 15.8, +19.0       29%, 28.9, +4.5
=======================================================  =====================  =====================

The share of the read return's capture clock that its launch shares rose
from 32% to 57%. Its worst bit now lies on slice 1, whose pin leaf the trim
took out; that slice's output registers come a few ps before its repeaters,
so the gap less the credit is larger there than on release 1.0's worst bit,
yet that bit keeps +17.2 ps with no buffer.

5 Is each hold buffer needed?
=============================

``make floorplan-figures`` takes each hold buffer's own delay out of the
worst hold path through it, at FF and at SS, with every other buffer in place
and the wires as they are.

=========================  =======  ======  ================  ==============
Layout                     Buffers  Needed  Pass by <= 2 ps   Pass by > 2 ps
=========================  =======  ======  ================  ==============
Release 1.0                7,685    0       1                 7,684
Release 1.1                171      116     37                18
=========================  =======  ======  ================  ==============

The target of no buffer that passes without it by more than 2 ps is missed by
18 buffers, and stays listed with that value. Their causes:

- 11 on the tributary inputs pass by 6.0 to 9.3 ps. The ECO stage times the
  slices through their Liberty view, which reads hold at these inputs 6 to
  9 ps below flat timing, so it keeps them.
- 7 on return-repeater and scan hops pass by 2.2 to 3.4 ps. They leave less
  than the ECO stage's 4 ps margin without them, so its removal step keeps
  them. The margin is one figure for all ends, since the repair takes one.

Attempts on this figure: hold repair on the extracted layout with no padding
of ends that meet the margin (trial R1: 191 buffers), the removal step (R3:
26 taken out, 171 left), and the global-route margin moved from -30 to
-45 ps (R3). Removing buffers by flat timing, which reads the slices'
netlists, would need the ECO stage to time the slices flat; that was not
tried.

The figures script's new checks were seen to fail: with one ``share`` line
taken out of a session's detail file it stops with "no clock share of status
in slice 3", and with a buffer's own delay replaced by a letter it stops on
the unread line.

6 Clean sign-off run
====================

A fresh clone of commit ``dca4563`` in ``/work/r11``, with ``build/`` linked
to an empty folder, ran

::

    make signoff THREADS=8 SIGNOFF_JOBS=8

on the 15-core machine with no other heavy job. It rebuilt both levels from
synthesis to GDS, ran the sign-off command with ``--record`` at both levels,
then the project's own checks. It ended with exit status 0 after 4,524 s
(75 min 24 s). The verdict lines were

::

    SIGNOFF PASS ofb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ofb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the ``record`` check writes the figures rather than
comparing them. The file it wrote in the clone equals the committed
``runs/signoff.csv``, whose top rows came from a partial run with
``--record`` on the same layout before the clone was made.

The final DEFs equal those of ``make`` at ``03a3176`` in the working build
(first 16 digits of SHA-256: top ``bb8af8ccbb84ab73``, slice
``290880debb84d798``, the slice as in release 1.0). The ECO stage's rounds
(``build/top/eco_rounds.txt``):

::

    round        setup_ps      hold_ps    added  removed   routed
    0                 9.2        -22.9        -        -        -
    1                23.0          3.6      162        0      368
    2                23.0          4.1        2        0        4
    recover          23.0          4.1      -26       26       20

The clock branch trim (``build/top/cts_branch_trim.txt``, SS, ps):

::

    slice    pin_ps  group_ps   late_ps leaf
    0         337.2     474.5     +14.7 removed
    1         337.2     476.3     +12.9 removed
    2         328.8     474.5      +6.2 kept
    3         319.2     475.6      -4.4 kept
    4         330.7     475.1      +7.6 kept
    5         346.1     477.5     +20.6 removed
    6         350.5     478.4     +24.1 removed
    7         360.4     488.3     +24.1 removed

The project's own checks, each from the same log:

- ``targets-slice`` 25 of 25 and ``targets-top`` 97 of 97 passed.
- ``outline``: the top's utilization is 8.6% of the core outside the macros
  and 60.8% with them (9.4% and 61.1% in release 1.0); SLVT is 7.0% of the
  top's standard cells (8.3%) and 4.9% of the slice's.
- ``flat-timing`` and ``clock-check`` passed with the figures of section 4.
- ``scan-flush`` through all 40 chains (slice 1,589 ms, top 8,980 ms) and the
  four-state reset check passed.
- ``views-check`` passed with 0 failures. The Liberty views read at most
  3.35 ps above sign-off (hold at ``scan_in[32]`` of the top), and 4.5 to
  26.2 ps (setup) and 6.2 to 17.7 ps (hold) below it at the output groups.
  The top's netlist view reads the line outputs' hold in ``shift`` at
  +8.15 ps against +25.66 ps flat (release 1.0: -2.35 against +12.53 ps).
- ``views-check-bad`` failed the check as intended on the input, output,
  hold, func SDC and shift SDC faults and on both abstract faults.
- ``floorplan-figures`` wrote the tables now in the floorplan note and the
  partition budgets; the return latency is 11 cycles for every slice at RTL
  and on the routed netlist from all ones and three random starts.
- ``formal-mutant`` and ``formal-slice-inputs`` proved.

The sign-off ``mutants`` check of the top again left one survivor, the
write queue gate with its clock inverted at slice 5, entry 0, even half,
which ``formal-mutant`` proves unobservable (mutant proof record).

7 Release bars
==============

In the same clone, on the layouts of section 6, with nothing rebuilt:

::

    signoff run signoff/ofb_slice.toml -j 8 --release --out /var/cache/ofb/rel_slice
    signoff run signoff/ofb_top.toml -j 8 --release --out /var/cache/ofb/rel_top

A release runs every check, allows no open item and compares the main
figures with ``runs/signoff.csv``. ``signoff/pending`` is empty. The
verdict lines were

::

    SIGNOFF PASS ofb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ofb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels (18 and 20 figures within 2% of the
record). The slice's run took 600 s and the top's 2,857 s. Nothing is
frozen because the configuration names nothing to freeze: the ECO stage is
part of the layout flow, which every run rebuilds from synthesis.

8 Still listed
==============

- 18 of the 171 hold buffers would leave their path passing by more than
  2 ps without them (section 5).
- The top's power did not fall: +0.06 mW, the branches' clock buffers
  cancelling the removed hold buffers (section 4). A tree without branches
  (trial A) needed 67 hold buffers and kept release 1.0's clock power, but
  has no shared branch at the slice pins.
- The top's signed-off hold slack is +2.0 ps, 2.1 ps below the flow's own
  reading of the same end; the ECO stage's 4 ps margin was chosen for the
  slice views' optimism and does not cover that difference in general.
- The repeater hop from repeater 1 to repeater 2 shares less clock path than
  in release 1.0, and its scan hops carry most of the remaining buffers.
- The trim of a late slice takes out a whole leaf buffer; the branches'
  delay stages are the tree builder's high-drive clock buffers. Neither was
  tuned further.
