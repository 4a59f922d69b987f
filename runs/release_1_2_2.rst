===========================================
Releases 1.2.2 to 3.1.2 run record
===========================================

Releases 1.2.2, 2.1.2, 3.0.2 and 3.1.2 are releases 1.2.1, 2.1.1, 3.0.1
and 3.1.1 laid out again from RTL in which the register port retires a
held address phase one reset edge later (design review, finding P3). The
1.5 GHz release is built by plain ``make``, the others by
``CONFIG=compact``, ``fast`` and ``spare``. The slices' RTL is unchanged,
and each slice layout equals its release's. Releases 1.2.1 to 3.1.1 stay
as built at commit ``ae1750d``.

1 The fault and the change
==========================

The address-phase flops of ``ofb_ahb_regs`` have no reset, so that an
access in the cycles after ``hresetn`` rises is captured while the
synchronized reset is still active. Releases 1.2.1 to 3.1.1 retired a
phase held at a reset edge unless it had been loaded at the edge before
(``address_fresh``), which ends a phase captured during the reset at the
second reset edge after its capture. The reset synchronizer ends the
synchronized reset at the second edge after the pin rises, or at the third
where its first stage resolves late. In that case the first access after
the rise, captured at the first edge, met a third reset edge and was ended
there with the reset value and OKAY. Four runs with late delivery at the
synchronizers showed it (``meta_ahb_reset_1``, ``2``, ``4`` and ``5``),
listed as misses at ``a838585``:

::

    BENCH FAIL 1480000 ns: STATUS in the first cycle after hresetn got
    AHB_OKAY 00000000, expected OKAY 0000FF04

``address_fresh`` is replaced by a two-bit count, ``address_age``, of the
edges with ``hready`` low since the phase was loaded, held at two. A phase
captured during the reset is retired once the count has reached two, that
is at the third reset edge after its capture, and one captured before the
reset at the first reset edge, as before. The first access after the rise
is held in both cases, and a power-up value still ends by the third edge
with the pin low, so ``hreadyout`` is high from the fourth. One case
changes: a phase captured at the last edge with the pin low, which no
master on this reset drives, is now held and completed after the reset,
unless the synchronizer takes the rise late. Interface sections 4.2 and 8
and specification sections 9.2 and 9.3 say so (commit ``b8e8cf6``).

2 Testbench runs
================

At ``b8e8cf6``, on the 1.5 GHz configuration's RTL copy:

- ``make bench-meta META_MISSES=``: 46 of 46 runs passed, with no listed
  miss; ``tests/meta/misses.txt`` is removed.
- ``make bench-meta-fault`` (new): the metastability bench on a copy of the
  RTL with ``tests/faults/address_second_edge.patch``, the second-edge rule
  of releases 1.2.1 to 3.1.1 written on the new count. Both of its runs
  must fail first on the line above, and did:

  ::

      bench-own: meta_ahb_reset_1  FAIL  30.7 s  BENCH FAIL 1484000 ns: STATUS in
      the first cycle after hresetn got AHB_OKAY 00000000, expected OKAY 0000FF04
      bench-own: meta_ahb_reset_2  FAIL  22.7 s  BENCH FAIL 1480000 ns: STATUS in
      the first cycle after hresetn got AHB_OKAY 00000000, expected OKAY 0000FF04

- ``make bench-resets``: 18 of 19 runs passed and
  ``power_up_alone_map_read`` failed as listed, as in releases 1.2.1 to
  3.1.1.
- ``make bench-resets-bad``: every run failed first on its planted fault's
  line. ``tests/faults/address_power_up.patch`` is written again on the
  new count (a phase captured during the reset is never retired).

The runs of the locked bench, the metastability runs and the reset runs
were run again in every configuration by its sign-off (section 4).

3 Layouts
=========

Every top was laid out afresh from the new RTL with its configuration's
scripts; each slice's final DEF and netlist equal its release's. Flat
timing was read on each top before sign-off.

3.1 1.5 GHz and compact tops (releases 1.2.2 and 2.1.2)
-------------------------------------------------------

With release 1.2.1's and 2.1.1's settings, flat timing passed at once:
setup +18.0 ps (SS) and hold +4.1 ps (FF) at 1.5 GHz, setup +23.3 ps and
hold +1.2 ps in the compact top.

3.2 Grade's top (release 3.0.2)
-------------------------------

With release 3.0.1's settings flat FF hold read -3.9 ps (TNS -147.8 ps) at
slice 0's tributary inputs. Slice 0's clock branch buffer took 46.5 ps at
FF against 35.1 ps for slice 1's, so its pin came about 11 ps later. The
ECO stage, which counts the port budgets from the top's own registers, had
padded none of these paths: on ``trib_data[22]`` the top holds its input
buffer alone. The boundary margin was raised on the same routed layout,
only the ECO stage being run again:

====================  ===========  ===========  ============
Boundary margin       Flat setup   Flat hold    Hold buffers
====================  ===========  ===========  ============
5 ps (release 3.0.1)  +6.0 ps      -3.9 ps      -
8 ps                  +6.0 ps      -2.7 ps      -
10 ps                 +6.0 ps      -0.5 ps      -
13 ps                 +6.0 ps      +1.1 ps      848
15 ps                 +6.0 ps      +1.1 ps      973
====================  ===========  ===========  ============

A dash is a count not taken. The grade takes 13 ps (``b0e365c``). Its hold buffers rise from release
3.0.1's 145 to 848, over the 400 that release 2.1 aimed at (section 6).
Flat setup is set by paths inside slice 0 and does not move.

3.3 Spare base's top (release 3.1.2)
------------------------------------

=====================================================  ==========  ===========  ==========
Settings                                               ECO setup   Flat setup   Flat hold
=====================================================  ==========  ===========  ==========
release 3.1.1's (10 ps margin, strong ECO repair)      +14.4 ps    -0.9 ps      +1.3 ps
10 ps margin, ECO setup to 35 ps                       +15.0 ps    -5.3 ps      +1.2 ps
5 ps margin, strong ECO repair                         +13.5 ps    +7.6 ps      +0.7 ps
=====================================================  ==========  ===========  ==========

With release 3.1.1's settings ``line_data[71]`` read -0.9 ps flat. The ECO
stage had left it at +16.6 ps and stopped on the price of area at +14.4 ps
with 250 hold buffers kept. Its launching flop sits at the end of a tree
branch 468 ps deep at SS, and the stage, which counts the output budget
from the top's own registers, read it 17.5 ps better than flat timing. A 35 ps setup target moved the
stage's worst path, not this output. With the grade's 5 ps boundary
margin the stage kept 141 hold buffers, and the line outputs met flat
setup. The spare base takes 5 ps (``b0e365c``).

4 Sign-off
==========

Each configuration was signed off from a fresh clone with ``build/``
linked to a folder of its own, by ``make signoff THREADS=4 SIGNOFF_JOBS=5``
(``CONFIG=compact``, ``fast``, ``spare``), the four side by side: release
2.1.2 at ``b8e8cf6``, 3.0.2 and 3.1.2 at ``b0e365c`` and 1.2.2 at
``be26fba``. Every slice gave SIGNOFF PASS with ``--record`` (27 checks;
``lock`` is N/A outside the work tree), and so did the tops of 2.1.2, 3.0.2
and 3.1.2 (29 checks, ``faults`` planting all three faults).

The 1.5 GHz top took three runs:

- At ``b8e8cf6``, on release 1.2.1's settings, ``slack`` failed:

  ::

      fail hold/func/FF: -0.001271 ns (at least 0),
      g_slice[2].u_return_pipe.return_first[199]$_DFF_P_/QN to
      g_slice[2].u_return_pipe.return_data[191]$_DFF_P_/SI; 4 of 22457
      endpoints miss, by 0.002386 ns in all

  The launching register sits on slice 2's clock branch, reached through
  eight buffers in series, the capturing one on the register tree. The
  two clock paths part after the tree's fifth buffer, so the 5% derate
  weighs on 175 ps of the launching path and 205 ps of the capturing one
  at FF. The flow's own timing and flat timing
  (+4.1 ps at FF) had read this hop as met. With the branch registers
  closing each top chain, as the derivative does (``be26fba``), the
  chains have no hop from a branch to the tree, and the top was laid out
  again; flat timing read setup +16.3 ps (SS) and hold +4.6 ps (FF).
- The next run, in the same clone, failed ``levels`` alone: the outline
  settings file had changed, so the slice's stages had run again and
  written a GDS that no slice run had judged, although its final DEF and
  netlist are those of the slice signed off before.
- ``make signoff`` from the slice on, in the same clone at ``be26fba``:
  SIGNOFF PASS at both levels.

=============================  ================  ================  ================  ================
Figure                         1.2.2             2.1.2             3.0.2             3.1.2 (base)
=============================  ================  ================  ================  ================
slice setup, hold (sign-off)   +40.4, +6.9 ps    +58.0, +9.6 ps    +14.4, +10.5 ps   +7.6, +10.1 ps
top setup, hold (sign-off)     +24.9, +1.8 ps    +23.3, +1.2 ps    +18.7, +1.1 ps    +13.2, +1.2 ps
flat setup SS, hold FF         +16.3, +4.6 ps    +23.3, +1.2 ps    +6.0, +1.1 ps     +7.6, +0.7 ps
flat shift setup SS, hold FF   +1950.4, +4.6 ps  +2026.7, +1.2 ps  +1987.9, +1.1 ps  +2003.5, +0.7 ps
clock insertion SS, FF         472.2, 329.6 ps   493.5, 351.2 ps   487.3, 350.2 ps   489.7, 350.6 ps
skew slice, top, design (SS)   27.9, 18.2, 46.3  26.5, 15.0, 45.3  23.1, 27.2, 51.5  28.0, 23.6, 63.5
hold buffers (over 2 ps)       180 (94)          582 (24)          986 (50)          251 (3)
SLVT share slice, top          4.9%, 6.7%        14.9%, 7.9%       10.1%, 14.1%      14.8%, 11.4%
IR drop slice, top             0.51%, 0.97%      0.62%, 1.34%      0.68%, 1.42%      0.61%, 1.37%
power, clock power (workload)  405.48, 11.50 mW  399.44, 10.36 mW  454.64, 11.62 mW  453.58, 11.45 mW
top cells (sign-off size)      30,768            26,004            26,351            26,286
first global route overflow    3,923             3,189             3,984             2,355
=============================  ================  ================  ================  ================

Overflow is the count of edges short of tracks in the first global route.
Coverage is 100% of lines and branches at each slice and 99.37% and 98.36%
at each top; mutants 30 of 30 and 20 of 20 at each slice, 29 of 30 and 20
of 20 at each top, whose survivor is the proved clock gate mutant of
release 1.1. The project checks of ``make signoff`` passed in every clone:
the targets, outline, flat timing and clock checks, scan flush through
every chain, the four-state reset check, the views and their check with its
runs on bad views, the floorplan figures, the three proofs, the own runs
(three listed misses at 1.7 GHz), the metastability runs (46 of 46, no
listed miss) with ``bench-meta-bad`` and ``bench-meta-fault``, and the
register port's reset runs with their bad-input runs, and in the spare base
the spare lists against the build, after ``make CONFIG=spare spare-lists``
had written the top's list of release 3.1.2 (``d148ac6``).

Clock insertion and skew of each part at SS, in ps, from ``make
clock-check`` (``build/flat/clock_check.txt``) of release 1.2.2:

::

    partition  sinks    max_ps    min_ps   skew_ps
    slice0     2701     472.0     444.2      27.8
    slice1     2701     471.1     443.2      27.9
    slice2     2701     469.6     441.8      27.8
    slice3     2701     471.4     443.5      27.9
    slice4     2701     466.5     438.7      27.8
    slice5     2701     468.7     440.8      27.9
    slice6     2701     461.4     433.6      27.8
    slice7     2701     453.8     425.9      27.9
    top        9729     472.2     454.0      18.2

``runs/signoff.csv`` holds the rows that ``--record`` wrote in the four
clones.

5 Releases 1.2.1 to 3.1.1
=========================

Releases 1.2.1, 2.1.1, 3.0.1 and 3.1.1 are not laid out again. They
rebuild bit for bit at commit ``ae1750d``, whose release hash table holds
their records, and keep the fault of section 1.

6 Open items
============

- Hold buffers: the grade's top holds 986, over the 400 that release 2.1
  aimed at, since its boundary margin rose from 5 to 13 ps (section 3.2);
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
