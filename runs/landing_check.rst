..
   ============================================================================
   landing_check.rst : first runs of the landing check on a clean clone
   ============================================================================

==========================
Landing check
==========================

1 Run
=====

``bash .ci/run`` ran on a clean clone of commit ``b44982b`` with an empty
home folder. It took 8 minutes on 15 cores: the function checks of both
levels and the full flow of both levels run side by side. Every step passed
but the gate on the routed top:

::

    FAIL  ofb_top: unconstrained endpoints: 32
    GATE FAIL ofb_top: setup 28.9 ps, hold 11.5 ps

2 Cause and fix
===============

The 32 endpoints were the scan inputs of the eight slices. The top's
constraints take them out of functional timing by a false path from the
top's scan input ports (the slices' scan inputs reach only scan multiplexers
that ``scan_en`` holds in functional mode), and the timer counts a false-path
endpoint as unconstrained. Timing them in the flow's own mode was tried
first: the flow then met the 40% input budget on none of the far slices
(worst -145 ps, scan_in[22] to slice 5) and lost slack elsewhere, so that
change was dropped. The gate now judges unconstrained endpoints and missing
port delays with the shift mode's constraints, in which every port and
register is timed, and slack with the flow's own. The functional mode's
exceptions stay with the sign-off command's ``constrained`` and
``exceptions`` checks, which the early sign-off in the same landing check
runs. The gate then passed on both levels.

3 Checks seen to fail
=====================

Each of the project's own checks was run once on a bad input:

=====================================  ===============================================  =================================================
Check                                  Bad input                                        Result
=====================================  ===============================================  =================================================
``check_gate.py`` (slice)              the slice's constraints without any output       ``unconstrained endpoints: 287``, ``ports without
                                       delay                                            a delay: 287``, ``GATE FAIL``
``check_targets.py slice``             the placed slice with bank 0's even macro        ``FAIL ofb_slice:macros/bank0_even``,
                                       unmirrored (N for FN)                            ``TARGETS FAIL``
``check_targets.py top``               the placed top with ``core_clk`` moved to the    ``FAIL ofb_top:pins/core_clk``, ``TARGETS FAIL``
                                       north-east corner
=====================================  ===============================================  =================================================

``check_targets.py slice`` also failed on the real slice once: the first
floorplan sized the core from the synthesized flops, and with the scan flops
swapped in, the starting utilization read 63.5%. The floorplan now counts
each flop at its scan twin's area and reads 62.0%.

4 Release 2.1: every level routed, recipes side by side
=======================================================

The landing check of release 2.0 routed release 1.2's levels but took the
derivative's top only to placement, and ran every recipe in two job slots
(``make -j2 ci``). Release 2.1's landing check routes every level of both
configurations through detailed routing, with the hold ECO of the
derivative's top, the equivalence of each last netlist with its RTL and the
gate on each routed level, and keeps every check that it ran before. It
runs ``make -j6 ci``: the derivative's layouts, release 1.2's layouts and
the four function sign-off runs start side by side, each layout stage at
its pinned 4 threads and each sign-off run at its pinned ``-j 4``, and the
derivative's RTL copy is made once before its layouts and its function
checks read it.

Each recipe line was timed by the make variable ``RECIPE_TIMES``
(``flow/ci/recipe_time.sh``), and ``flow/ci/recipe_times.py`` gave the
times and the critical path below. ``make ci-times-bad`` shows that report
failing on a line that it cannot read. Both runs were on a fresh clone with
an empty ``HOME`` and ``build/`` linked to an empty folder:

- before, at ``58d713a`` with the two timing files added, by ``bash
  .ci/run`` as it stood (``make -j2 ci``). Trial builds of 4 threads shared
  the machine for most of the run, so its 1,905 s are a little long.
  Release 2.0's record gives 2,137 s (35 min 37 s) at ``07615d4`` with no
  other job.
- after, at ``3259cc4``, by ``bash .ci/run`` with no other job on the
  machine: CI PASS in 876 s (14 min 36 s).

The longest recipes, busy time in seconds:

==================================================  ======  =====
Recipe                                              Before  After
==================================================  ======  =====
``bench-top-compact`` (derivative top)              609     528
``bench-top-eco`` (released top)                    567     548
``bench-top`` (frozen top)                          440     539
``bench-own``                                       356     431
``bench-slice``                                     312     373
``early-top`` (both configurations)                 216     254
``formal-slice-inputs``                             201     215
``formal-mutant``, ``formal-mutant-odd``            263     259
derivative top (to placement before, to GDS now)    35      284
derivative slice                                    44      74
release 1.2 slice, top and ECO                      252     252
release 1.2 views                                   54      59
``views-check`` with its bad-view runs              170     158
==================================================  ======  =====

Before, the two job slots ran the function checks one after another, and
release 1.2's layouts waited for them. The critical path, recipes of a
second or more:

==========================================================  ========  =======
Recipe                                                      Start, s  Time, s
==========================================================  ========  =======
``bench-slice``                                             0         312
``formal-slice-inputs``, ``formal-mutant``, ``-odd``        312       469
``bench-top-eco``                                           781       567
``bench-meta``                                              1349      85
release 1.2 slice, top, ECO and equivalence                 1436      232
release 1.2 views                                           1679      27
``early-top``                                               1710      95
``views-check-bad``                                         1805      100
==========================================================  ========  =======

After, the function checks ran beside the layouts and ended within 822 s.
The critical path runs through the layouts:

==========================================================  ========  =======
Recipe                                                      Start, s  Time, s
==========================================================  ========  =======
derivative slice, synthesis to views and equivalence        1         74
derivative top, synthesis to GDS and equivalence            75        282
derivative ``early-slice``, gate and targets                358       48
derivative ``early-top``                                    407       166
release 1.2 top, synthesis to GDS, ECO and equivalence      573       149
release 1.2 views                                           723       11
release 1.2 ``early-top``                                   734       88
``views-check`` with its bad-view runs                      822       54
==========================================================  ========  =======

The run printed GATE PASS for all four routed levels (derivative slice
+54.5/+11.1 ps, derivative top +68.6/+8.4 ps in the flow's own timing at
the gate), EQUIVALENT for the five final netlists, TARGETS PASS for every
target check and the expected failures of ``targets-grid-bad``,
``bench-own-bad``, ``bench-meta-bad``, ``views-check-bad`` and
``ci-times-bad``.

At ``4b3ab8f``, after the last changes to the project's check scripts
(the views check and the floorplan figures) and the records, the same
landing check on a fresh clone with an empty ``HOME`` and no other job gave
CI PASS in 908 s (15 min 8 s). Later commits change records only.

5 A full disk, and a check of free space
========================================

The landing check of ``381d51c`` stopped after 806 s with make's exit
status 2. The same command on a fresh clone of that commit, with an empty
``HOME``, stopped the same way: the release 1.2 top's floorplan stage ended
with

::

    [ERROR ODB-0172] Cannot write DEF file build/top/floorplan.def: No space left on device (os error 28)

The machine's disk held 20 MB free. The build folders of earlier trial and
sign-off runs outside the clone had filled it; nothing in the design or the
flow had changed since the passing run at ``4b3ab8f``. Those folders were
removed, which left 89 GB free.

``.ci/run`` now reads the free space of ``build/`` with ``df`` before any
recipe and stops with ``CI FAIL`` and the figure when it is under 16 GB
(``CI_MIN_FREE_GB``), or when ``df`` gives no number. A run leaves 6.6 GB in
``build/``. Seen to fail: with ``CI_MIN_FREE_GB=100000`` it printed
``CI FAIL: 89 GB free for build/, under the 100000 GB that a run needs`` and
exited 1 after the tool checks.

At ``2027995``, on a fresh clone with an empty ``HOME`` and no other job on
the machine, ``bash .ci/run`` printed ``CI: 89 GB free for build/`` and
CI PASS in 910 s (15 min 10 s), with every check of section 4.

6 Release 3.0: three configurations
===================================

Release 3.0 adds the 1.7 GHz grade, ``CONFIG=fast``, to the landing check.
``make -j6 ci`` now also builds both grade levels through detailed routing,
with the top's hold ECO, the equivalence of each last netlist with its RTL,
the gate on each routed level, the early sign-off of each placed level and
the floorplan and scan target checks (``ci-fast``), and runs the sign-off
command's ``lock``, ``design`` and ``bench`` checks on both grade levels,
so the locked bench runs at 588.235 ps (``ci-fast-function``). No check of
release 2.1's landing check was dropped.

The run was on a fresh clone of ``efb82a9`` with an empty ``HOME`` and
``build/`` linked to an empty folder, by ``bash .ci/run``, while the top's
release bars of section 7 of the release 3.0 record ran beside it on eight
jobs: CI PASS in 1,201 s (20 min 1 s), against 876 s for two
configurations with no other job. Recipe times (``RECIPE_TIMES``) of the
grade and of the longest recipes, busy time in seconds:

==============================================  =====  ====
Recipe                                          Start  Busy
==============================================  =====  ====
``bench-top`` (frozen top)                      0      626
``bench-top-compact`` (derivative top)          2      622
``bench-top-eco`` (released top of 1.2)         452    606
``bench-slice``                                 0      452
``early-top`` (three configurations)            527    440
``bench-own``                                   670    437
``bench-fast`` (grade, both levels)             236    248
grade top, placement to final stage             106    404
grade top, ECO stage                            278    180
``views-check`` with its bad-view runs          1144   57
==============================================  =====  ====

Again at ``b347f25``, which adds only records and documents, on a fresh
clone with an empty ``HOME`` and no other job on the machine: CI PASS in
840 s (14 min 0 s), with the same recipes.

In the first run the critical path went from ``bench-top-compact`` (622 s) through the
formal mutant proofs and release 1.2's top and ECO to its views, the
placed top's early sign-off and ``views-check``, which ends at 1,201 s. The
grade's recipes end by 511 s and are off the critical path.

7 Release 3.1: the spare base and revision 1
============================================

Release 3.1 adds the spare base, ``CONFIG=spare``, and its metal revision
to the landing check. ``make -j6 ci`` now also builds both base levels
through detailed routing with the top's hold ECO, proves each last netlist
equal to its RTL, gates both routed levels, runs the early sign-off of each
placed level and the target checks, compares the spare lists with the
build and runs the locked bench on the base top (``ci-spare``). It then
checks the base nets that the revision reads (``metal-nets`` and its
failing run), makes the revision's edit and route, its views and GDS, its
equivalence with the revision's RTL and its mask change list, and runs the
sign-off command's ``lock``, ``frozen``, ``design`` and ``bench`` checks on
it (``ci-metal``). Last, it compares releases 1.2, 2.1 and 3.0's final DEFs
and netlists with their records (``release-hashes``, with its failing run
on a changed hash). No check of release 3.0's landing check was dropped.

The run was on a fresh clone of ``5ee334d`` with an empty ``HOME`` and
``build/`` linked to an empty folder, by ``bash .ci/run``, while the
revision's sign-off of the clean run (release 3.1 record, section 7) ran
beside it on eight jobs: CI PASS in 1,321 s (22 min 1 s). All 14 files of
releases 1.2, 2.1 and 3.0 equal their records. Recipe times of the base and
the revision (``RECIPE_TIMES``), seconds from the start:

==============================================  =====  =====  =====
Recipe                                          Start  End    Busy
==============================================  =====  =====  =====
base slice, synthesis to views                  2      57     55
base top, placement to final stage              80     515    435
base top, ECO stage                             232    462    230
``ci-spare-layout`` (checks of the base)        547    964    416
``metal-nets`` and ``metal-nets-bad``           966    969    4
revision, scratch route and splice              969    983    14
revision, views, extraction and timing          983    1019   36
revision, equivalence                           1019   1046   27
mask change list                                1033   1076   43
sign-off checks on the revision                 1076   1239   163
==============================================  =====  =====  =====

The base and the revision end at 1,239 s. The critical path is release
1.2's, from ``bench-top-eco`` through its views to ``views-check``, which
ends at 1,321 s, as in section 6.

Again at ``bfedc1c``, which adds only documents and the revision's sign-off
target, on a fresh clone with an empty ``HOME``: CI PASS in 1,056 s
(17 min 36 s), all 14 release files equal to their records. The revision's
release bars (release 3.1 record, section 7) ran beside it for its first
9 minutes. The base ended at 821 s and the revision at 1,029 s, and the
critical path again ended at ``views-check`` (1,054 s).

8 Releases 1.2.1 to 3.1.1
=========================

The landing check now builds the four configurations of releases 1.2.1,
2.1.1, 3.0.1 and 3.1.1. Release 1.2's functional ECO and release 3.1's
metal revision are out of it (``ci-metal`` and the ECO targets are gone), and
the 1.5 GHz top is the routed top itself. It adds the register port's reset
runs on the bench copy with their runs on the planted faults
(``bench-resets``, ``bench-resets-bad``, and the runs at 588.235 ps in
``ci-fast-function``), and compares the 16 final DEFs and netlists of the
four releases with their records (``release-hashes``).

The run was on a fresh clone of ``a838585`` with an empty ``HOME`` and
``build/`` linked to an empty folder, by ``bash .ci/run``, while the 1.5 GHz
release's top sign-off and project checks ran beside it: CI PASS in 1,637 s
(27 min 17 s by the recipe times), 554 recipe lines, none failed. All 16
final DEFs and netlists of the four releases equal their records. The
metastability runs passed with their four listed misses. The commits after
``a838585`` change documents, records and pictures only.

9 Releases 1.2.2 to 3.1.2
=========================

The landing check builds the four configurations of releases 1.2.2,
2.1.2, 3.0.2 and 3.1.2 and compares their 16 final DEFs and netlists with
the records (``release-hashes``). It adds ``bench-meta-fault``, the
metastability runs on the RTL copy with the second-edge retire fault, and
the metastability runs have no listed miss.

A first run on a fresh clone of ``adccd13`` stopped in ``spare-lists-check``:
the committed list of the spare base's top was still release 3.1.1's.
``make CONFIG=spare spare-lists`` wrote release 3.1.2's (``d148ac6``). The
run on a fresh clone of ``d148ac6``, with an empty ``HOME`` and ``build/``
linked to an empty folder, by ``bash .ci/run``, while the 1.5 GHz release's
sign-off ran beside it: CI PASS, the ``ci`` target done 1,686 s (28 min
6 s) after the first recipe, 569 recipe lines, none failed. All 16 final
DEFs and netlists equal their records. The commits after ``d148ac6``
change documents, records and pictures only.
